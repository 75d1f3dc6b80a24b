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
# The weakpoints that the repair leaves for reasons that count against the bar must be exactly the known misses
# that CI_MISSES lists, each with its reason.
CI_MISSES ?= tests/ci_repair_misses.tsv
ci-repair:
	rm -rf $(CI_REPAIR)
	mkdir -p $(dir $(CI_REPAIR))
	status=0; bin/abutfix repair -config $(CI_ABUTFIX_CONFIG) -db $(CI_START)/6_final.odb -rounds $(CI_ROUNDS) \
	    $(if $(CI_THREADS),-threads $(CI_THREADS)) -out $(CI_REPAIR) || status=$$?; \
	tclsh tools/check_residuals.tcl -expected $(CI_MISSES) -residuals $(CI_REPAIR)/residuals.tsv -status $$status

ci-signoff:
	signoff run signoff/linkctl_ci_eco.toml -D run=repair -D odb=$(CI_REPAIR)/final.odb -D gds=$(CI_REPAIR)/final.gds \
	    -D start=$(CI_START)/6_final.odb --only drc,routing,frozen --out build/ci/signoff

# Repair with residuals, its replay and the replay's judgement against the repair (outside CI, about 25 minutes)
# Flips and swaps alone (shift_sites 0) in one round leave weakpoints that count against the bar, so the repair and
# the replay must both exit 1 and write the same residual list.
CI_RESIDUALS ?= build/ci/residuals
.PHONY: ci-residuals
ci-residuals:
	rm -rf $(CI_RESIDUALS)
	mkdir -p $(CI_RESIDUALS)
	cp $(CI_ABUTFIX_CONFIG) $(CI_RESIDUALS)/abutfix.cfg
	printf '\n# Flips and swaps only\nshift_sites 0\n' >> $(CI_RESIDUALS)/abutfix.cfg
	bin/abutfix repair -config $(CI_RESIDUALS)/abutfix.cfg -db $(CI_START)/6_final.odb -rounds 1 \
	    $(if $(CI_THREADS),-threads $(CI_THREADS)) -out $(CI_RESIDUALS)/repair > $(CI_RESIDUALS)/repair.log 2>&1; \
	    status=$$?; tail -n 2 $(CI_RESIDUALS)/repair.log; test $$status -eq 1
	@counted=$$(awk -F'\t' 'NR > 2 && $$6 != "FIXED_PAIR" && $$6 != "NO_LEGAL_MOVE"' $(CI_RESIDUALS)/repair/residuals.tsv | wc -l); \
	    echo "ci-residuals: the repair left $$counted weakpoints that count against the bar"; test $$counted -gt 0
	bin/abutfix replay -config $(CI_RESIDUALS)/abutfix.cfg -db $(CI_START)/6_final.odb \
	    -changes $(CI_RESIDUALS)/repair/changes.tsv $(if $(CI_THREADS),-threads $(CI_THREADS)) \
	    -out $(CI_RESIDUALS)/replay > $(CI_RESIDUALS)/replay.log 2>&1; \
	    status=$$?; tail -n 2 $(CI_RESIDUALS)/replay.log; test $$status -eq 1
	cmp $(CI_RESIDUALS)/repair/residuals.tsv $(CI_RESIDUALS)/replay/residuals.tsv
	@echo "ci-residuals: the replay wrote the repair's residual list"
	signoff run signoff/linkctl_ci_eco.toml -D run=repair -D odb=$(CI_RESIDUALS)/repair/final.odb \
	    -D gds=$(CI_RESIDUALS)/repair/final.gds -D start=$(CI_START)/6_final.odb --only drc,routing,frozen \
	    --out $(CI_RESIDUALS)/judge_repair > $(CI_RESIDUALS)/judge_repair.log 2>&1 || true
	tail -n 1 $(CI_RESIDUALS)/judge_repair.log
	signoff run signoff/linkctl_ci_eco.toml -D run=replay -D odb=$(CI_RESIDUALS)/replay/final.odb \
	    -D gds=$(CI_RESIDUALS)/replay/final.gds -D start=$(CI_RESIDUALS)/repair/final.odb --only drc,routing,frozen \
	    --out $(CI_RESIDUALS)/judge_replay > $(CI_RESIDUALS)/judge_replay.log 2>&1 || true
	tail -n 1 $(CI_RESIDUALS)/judge_replay.log
