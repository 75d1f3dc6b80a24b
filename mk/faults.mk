# Planted faults

FAULTS_JOBS ?= 2
FAULTS_MAIN ?= $(CURDIR)

.PHONY: faults faults-sdc-check

faults:
	FAULTS_JOBS=$(FAULTS_JOBS) tests/faults/run.sh

# Judge the reduced block's constraints on the placed database of the main build, which a fault leaves unchanged
faults-sdc-check:
	signoff run signoff/linkctl_ci.toml --early $(FAULTS_MAIN)/build/linkctl_ci/results/asap7/linkctl_ci/base/3_place.odb
