# Planted faults

FAULTS_JOBS ?= 2
FAULTS_MAIN ?= $(CURDIR)

.PHONY: faults faults-sdc-check flow-sdc-check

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
