# saverne-dfm top level

.PHONY: help test ci model
help:
	@echo "make test      unit tests and deck tests (what CI runs beside the reduced block's flow)"
	@echo "make ci        everything .ci/run runs"
	@echo "make model     Murphi model of the link's replay rules (outside CI)"
	@echo "make release-linkctl-full   the full-size chain from an empty build/ (outside CI)"

# Tools and kits where the machine has them, for runs from a bare environment
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include $(sort $(wildcard mk/*.mk))
