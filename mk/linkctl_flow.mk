# Link controller stock flow

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
LINKCTL_FLOW_DIR = blocks/linkctl/flow
LINKCTL_STAGES = synth floorplan place cts route finish
LINKCTL_CORES ?= 12
LINKCTL_BUILD ?= build/linkctl
LINKCTL_CI_CORES ?= 15

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 is barred because synthesis would
# otherwise map every flip-flop that has no reset to that large cell.
LINKCTL_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Inputs that each stage adds. Each configuration reads the RTL files that its design file lists, so the reduced top
# (linkctl_ci.sv) is not an input of the full configuration.
linkctl_design = blocks/linkctl/$(if $(filter config_ci.mk,$(1)),design_ci.json,design.json)
linkctl_rtl = $(shell $(PYTHON_EXE) -c 'import json, sys; print(",".join(json.load(open(sys.argv[1]))["files"]))' $(1))
linkctl_inputs = \
	synth=$(call linkctl_design,$(1)),$(call linkctl_rtl,$(call linkctl_design,$(1))),$(LINKCTL_FLOW_DIR)/config.mk,$(LINKCTL_FLOW_DIR)/$(1),$(LINKCTL_FLOW_DIR)/func.sdc \
	floorplan=$(LINKCTL_FLOW_DIR)/hooks/set_rc.tcl,$(LINKCTL_FLOW_DIR)/hooks/macro_place.tcl \
	cts=$(LINKCTL_FLOW_DIR)/hooks/pre_cts.tcl,$(LINKCTL_FLOW_DIR)/hooks/post_cts.tcl \
	finish=$(LINKCTL_FLOW_DIR)/fill.json

# Run the stages of one configuration: config file, build folder, cores
define linkctl_flow
	@set -e; \
	export TOOL_VERSIONS="$$(openroad -version) $$(yosys -V) $$(cat $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/platforms/asap7/config.mk | sha256sum) $(LINKCTL_DONT_USE)"; \
	inputs="$(call linkctl_inputs,$(1))"; \
	mkdir -p $(2); \
	tools/stage_hash.sh restore $(2) $$inputs; \
	for stage in $(LINKCTL_STAGES); do \
		if tools/stage_hash.sh current $(2) $$stage; then echo "linkctl: $$stage of $(1) is up to date"; continue; fi; \
		echo "linkctl: $$stage of $(1) in $(2) started at $$(date +%T)"; \
		(cd $(2) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
			DESIGN_CONFIG=$(CURDIR)/$(LINKCTL_FLOW_DIR)/$(1) WORK_HOME=$(CURDIR)/$(2) \
			NUM_CORES=$(3) DONT_USE_CELLS='$(LINKCTL_DONT_USE)' $$stage); \
		tools/stage_hash.sh record $(2) $$stage $$inputs; \
	done; \
	echo "linkctl: $(2) is done: $$(ls $(2)/results/asap7/*/base/6_final.odb)"
endef

.PHONY: linkctl-start linkctl-ci-start
linkctl-start:
	$(call linkctl_flow,config.mk,$(LINKCTL_BUILD),$(LINKCTL_CORES))

linkctl-ci-start:
	$(call linkctl_flow,config_ci.mk,build/linkctl_ci,$(LINKCTL_CI_CORES))
