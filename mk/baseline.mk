# Baseline whitespace runs

BASELINE_CORES ?= 4

.PHONY: baseline-linkctl baseline-linkctl-ci

# Run the owner's whitespace script on a routed start; the start's flow target must have run
baseline-linkctl:
	BASELINE_CORES=$(BASELINE_CORES) baseline/run.sh blocks/linkctl/flow/config.mk \
		build/linkctl/results/asap7/linkctl/base build/baseline/linkctl

baseline-linkctl-ci:
	BASELINE_CORES=$(BASELINE_CORES) baseline/run.sh blocks/linkctl/flow/config_ci.mk \
		build/linkctl_ci/results/asap7/linkctl_ci/base build/baseline/linkctl_ci
