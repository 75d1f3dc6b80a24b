# Reroute spread of the reduced link controller (outside CI)

CALIBRATE_CI := build/calibrate/linkctl_ci
CALIBRATE_THREADS ?= 4
CALIBRATE_SIGNOFF = signoff run -j $(CALIBRATE_THREADS) signoff/linkctl_ci_eco.toml

.PHONY: calibrate-spread-linkctl-ci

# Build the start, repair it as CI does, reroute the repair's nets with no move, and compare start and reroute at
# every scene in the tool's timing and in signoff's
# signoff's verdict is left to its log, because only its slack check is read here and the comparison fails on any
# figure that it lacks.
calibrate-spread-linkctl-ci: SHELL := /bin/bash
calibrate-spread-linkctl-ci: .SHELLFLAGS := -o pipefail -c
calibrate-spread-linkctl-ci:
	rm -rf $(CALIBRATE_CI)
	mkdir -p $(CALIBRATE_CI)
	@echo "calibrate: start at $$(date +%T)"
	$(MAKE) --no-print-directory linkctl-ci-start LINKCTL_CI_CORES=$(CALIBRATE_THREADS)
	@echo "calibrate: repair at $$(date +%T)"
	$(MAKE) --no-print-directory ci-repair CI_REPAIR=$(CALIBRATE_CI)/repair CI_THREADS=$(CALIBRATE_THREADS) \
	    2>&1 | tee $(CALIBRATE_CI)/repair.log
	@echo "calibrate: reroute at $$(date +%T)"
	bin/abutfix reroute -config $(CI_ABUTFIX_CONFIG) -db $(CI_START)/6_final.odb \
	    -changes $(CALIBRATE_CI)/repair/changes.tsv -nets $(CALIBRATE_CI)/repair/rerouted_nets.txt \
	    -threads $(CALIBRATE_THREADS) -out $(CALIBRATE_CI)/reroute 2>&1 | tee $(CALIBRATE_CI)/reroute.log
	@echo "calibrate: scene timing at $$(date +%T)"
	tclsh tools/scene_timing.tcl -config $(CI_ABUTFIX_CONFIG) -db $(CI_START)/6_final.odb -label start \
	    -threads $(CALIBRATE_THREADS) -work $(CALIBRATE_CI)/timing/start -out $(CALIBRATE_CI)/timing/start.tsv
	tclsh tools/scene_timing.tcl -config $(CI_ABUTFIX_CONFIG) -db $(CALIBRATE_CI)/reroute/final.odb -label reroute \
	    -threads $(CALIBRATE_THREADS) -work $(CALIBRATE_CI)/timing/reroute -out $(CALIBRATE_CI)/timing/reroute.tsv
	@echo "calibrate: signoff at $$(date +%T)"
	$(CALIBRATE_SIGNOFF) -D run=start -D odb=$(CI_START)/6_final.odb -D gds=$(CI_START)/6_final.gds \
	    -D start=$(CI_START)/6_final.odb --only timing --out $(CALIBRATE_CI)/signoff/start \
	    > $(CALIBRATE_CI)/signoff-start.log 2>&1; tail -n 1 $(CALIBRATE_CI)/signoff-start.log
	$(CALIBRATE_SIGNOFF) -D run=reroute -D odb=$(CALIBRATE_CI)/reroute/final.odb \
	    -D gds=$(CALIBRATE_CI)/reroute/final.gds -D start=$(CI_START)/6_final.odb --only timing \
	    --out $(CALIBRATE_CI)/signoff/reroute > $(CALIBRATE_CI)/signoff-reroute.log 2>&1; \
	    tail -n 1 $(CALIBRATE_CI)/signoff-reroute.log
	@echo "calibrate: comparison at $$(date +%T)"
	tclsh tools/reroute_spread.tcl -start $(CALIBRATE_CI)/timing/start.tsv -reroute $(CALIBRATE_CI)/timing/reroute.tsv \
	    -start-signoff $(CALIBRATE_CI)/signoff/start -reroute-signoff $(CALIBRATE_CI)/signoff/reroute \
	    | tee $(CALIBRATE_CI)/spread.txt
	@echo "calibrate: done at $$(date +%T)"
