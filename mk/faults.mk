# Planted faults

FAULTS_JOBS ?= 2
FAULTS_MAIN ?= $(CURDIR)

.PHONY: faults faults-sdc-check flow-sdc-check aead-flow-check

# FAULTS_IDS names the rows to run, all of them by default
faults:
	FAULTS_JOBS=$(FAULTS_JOBS) FAULTS_IDS="$(FAULTS_IDS)" tests/faults/run.sh

# Judge the reduced block's constraints on the placed database of the main build, which a fault leaves unchanged
faults-sdc-check:
	signoff run signoff/linkctl_ci.toml --early $(FAULTS_MAIN)/build/linkctl_ci/results/asap7/linkctl_ci/base/3_place.odb

# Check the flow mode of the reduced block's constraints on the clock tree of the main build, with the slow Liberty
# files that the flow itself lists
flow-sdc-check:
	@set -e; \
	libraries=$$(make -s --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/blocks/linkctl/flow/config_ci.mk print-SLOW_LIB_FILES); \
	FLOW_SDC_LIBS="$${libraries#SLOW_LIB_FILES:}" \
	FLOW_SDC_ODB=$(FAULTS_MAIN)/build/linkctl_ci/results/asap7/linkctl_ci/base/4_cts.odb \
	FLOW_SDC=$(CURDIR)/blocks/linkctl/flow/func.sdc \
	openroad -no_init -no_splash -exit tools/check_flow_sdc.tcl

# Compare the engine's flow settings, hooks and constraints with its design document, then judge the constraints with
# signoff on the small configuration's netlist. That netlist is synthesized once in the main build, because neither
# the SDC nor the hooks reach synthesis, and the settings check reads config.mk on its own.
AEAD_CHECK_CORES ?= 2
AEAD_CHECK_NETLIST = $(FAULTS_MAIN)/build/aead_small/results/ihp-sg13g2/aead_small/base/1_2_yosys.v

aead-flow-check:
	FLOW_HOME=$(FLOW_HOME) tclsh tools/check_aead_flow.tcl
	$(MAKE) --no-print-directory -C $(FAULTS_MAIN) aead-small-start AEAD_STAGES=synth AEAD_SMALL_CORES=$(AEAD_CHECK_CORES)
	signoff run signoff/aead_small.toml --early $(AEAD_CHECK_NETLIST)

# Synchronize each FIFO's binary commit pointer in place of its Gray pointer, in a scratch copy of the reduced block's
# RTL, and synthesize it. The crossings check must leave those crossings unlisted. The rest of the check may fail on
# its own, so only the crossings from commit_pointer are judged.
CROSSING_FAULT_DIR ?= build/crossing_fault
CROSSING_FAULT_CORES ?= 3
CROSSING_FAULT_EDIT = s/\.async_in(write_gray)/.async_in(commit_pointer)/

.PHONY: linkctl-crossing-fault
linkctl-crossing-fault:
	@set -e; dir=$(CROSSING_FAULT_DIR); \
	rm -rf $$dir; mkdir -p $$dir/rtl; \
	cp $$($(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    blocks/linkctl/design_ci.json) $$dir/rtl/; \
	sed -i '$(CROSSING_FAULT_EDIT)' $$dir/rtl/linkctl_async_fifo.sv; \
	! cmp -s blocks/linkctl/rtl/linkctl_async_fifo.sv $$dir/rtl/linkctl_async_fifo.sv \
	    || { echo "linkctl-crossing-fault: the edit changed nothing"; exit 1; }; \
	files=$$($(PYTHON_EXE) -c 'import json, os, sys; print(" ".join(os.path.abspath(sys.argv[2] + "/" + os.path.basename(f)) for f in json.load(open(sys.argv[1]))["files"]))' \
	    blocks/linkctl/design_ci.json $$dir/rtl); \
	echo "linkctl-crossing-fault: synthesizing the reduced block with commit_pointer synchronized, started at $$(date +%T)"; \
	(cd $$dir && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/$(LINKCTL_FLOW_DIR)/config_ci.mk WORK_HOME=$(CURDIR)/$$dir/flow \
	    NUM_CORES=$(CROSSING_FAULT_CORES) DONT_USE_CELLS='$(LINKCTL_DONT_USE)' VERILOG_FILES="$$files" synth) \
	    > $$dir/synth.log 2>&1 || { tail -20 $$dir/synth.log; echo "linkctl-crossing-fault: synthesis failed"; exit 1; }; \
	echo "linkctl-crossing-fault: judging crossings, started at $$(date +%T)"; \
	odb=$$dir/flow/results/asap7/linkctl_ci/base/1_synth.odb; \
	status=0; signoff run signoff/linkctl_ci_eco.toml -D run=crossing_fault -D odb=$$odb -D gds=$$dir/none.gds \
	    --only crossings -j $(CROSSING_FAULT_CORES) --out $$dir/signoff > $$dir/signoff.log 2>&1 || status=$$?; \
	tail -n 1 $$dir/signoff.log; \
	[ $$status -le 1 ] && [ -f $$dir/signoff/crossings/crossings.tsv ] \
	    || { echo "linkctl-crossing-fault: the crossings check did not run (status $$status)"; exit 1; }; \
	unlisted=$$(awk -F'\t' '$$1 == "func" && $$6 == "UNLISTED" && $$2 ~ /crossing\.commit_pointer/' $$dir/signoff/crossings/crossings.tsv | wc -l); \
	listed=$$(awk -F'\t' '$$1 == "func" && $$6 != "UNLISTED" && $$2 ~ /crossing\.commit_pointer/' $$dir/signoff/crossings/crossings.tsv | wc -l); \
	echo "linkctl-crossing-fault: $$unlisted crossings from commit_pointer unlisted, $$listed listed"; \
	[ $$unlisted -gt 0 ] && [ $$listed -eq 0 ] || { echo "linkctl-crossing-fault: not caught"; exit 1; }; \
	echo "linkctl-crossing-fault: caught"
