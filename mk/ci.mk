# Continuous integration

CI_START ?= build/linkctl_ci/results/asap7/linkctl_ci/base
CI_ABUTFIX_CONFIG ?= blocks/linkctl/abutfix_ci.cfg
CI_REPAIR ?= build/ci/repair

.PHONY: ci ci-repair ci-signoff

ci:
	.ci/run

# Repair the reduced start into a fresh folder
# CI repairs in one round to hold its time: three rounds took 36 minutes on the reduced block against 13 for one.
# Windows that lose timing in that round are left out of it, and their weakpoints are listed as TIMING.
CI_ROUNDS ?= 1
# CI_THREADS overrides the configuration's thread count, for a machine that is shared
CI_THREADS ?=
ci-repair:
	rm -rf $(CI_REPAIR)
	mkdir -p $(dir $(CI_REPAIR))
	bin/abutfix repair -config $(CI_ABUTFIX_CONFIG) -db $(CI_START)/6_final.odb -rounds $(CI_ROUNDS) \
	    $(if $(CI_THREADS),-threads $(CI_THREADS)) -out $(CI_REPAIR)

ci-signoff:
	signoff run signoff/linkctl_ci_eco.toml -D run=repair -D odb=$(CI_REPAIR)/final.odb -D gds=$(CI_REPAIR)/final.gds \
	    -D start=$(CI_START)/6_final.odb --only drc,routing,frozen --out build/ci/signoff
