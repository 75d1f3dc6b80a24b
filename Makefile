# saverne-dfm top level

.PHONY: help test ci model
help:
	@echo "make test      unit tests and deck tests (what CI runs before the reduced block)"
	@echo "make ci        everything .ci/run runs"
	@echo "make model     Murphi model of the link's replay rules (outside CI)"

include $(sort $(wildcard mk/*.mk))
