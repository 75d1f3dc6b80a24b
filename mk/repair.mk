# Full-size repair runs of the link controller (outside CI)

LINKCTL_START := build/linkctl/results/asap7/linkctl/base
LINKCTL_REPAIR := build/repair/linkctl
LINKCTL_REROUTE := build/reroute/linkctl
LINKCTL_JUDGE := build/judge/linkctl
LINKCTL_REPLAY := build/replay/linkctl
comma := ,

.PHONY: repair-linkctl reroute-linkctl replay-linkctl judge-linkctl bars-linkctl

# Repair the routed start into a fresh folder
repair-linkctl:
	rm -rf $(LINKCTL_REPAIR)
	mkdir -p $(dir $(LINKCTL_REPAIR))
	/usr/bin/time -v bin/abutfix repair -config blocks/linkctl/abutfix.cfg -db $(LINKCTL_START)/6_final.odb \
	    -out $(LINKCTL_REPAIR) 2>&1 | tee $(LINKCTL_REPAIR).log

# Reroute exactly the repair's nets with no move, for the noise of the bars
reroute-linkctl:
	rm -rf $(LINKCTL_REROUTE)
	mkdir -p $(dir $(LINKCTL_REROUTE))
	bin/abutfix reroute -config blocks/linkctl/abutfix.cfg -db $(LINKCTL_START)/6_final.odb \
	    -changes $(LINKCTL_REPAIR)/changes.tsv -out $(LINKCTL_REROUTE) 2>&1 | tee $(LINKCTL_REROUTE).log

# Replay the repair's change list on the start
replay-linkctl:
	rm -rf $(LINKCTL_REPLAY)
	mkdir -p $(dir $(LINKCTL_REPLAY))
	bin/abutfix replay -config blocks/linkctl/abutfix.cfg -db $(LINKCTL_START)/6_final.odb \
	    -changes $(LINKCTL_REPAIR)/changes.tsv -out $(LINKCTL_REPLAY) 2>&1 | tee $(LINKCTL_REPLAY).log

# Judge start, reroute, repair and baseline in fresh signoff runs, each in its own folder
# The start is the frozen check's own reference, so that check is left out of its run.
LINKCTL_CHECKS ?= timing,routing,drc,lvs,placement,frozen,equiv
judge-linkctl:
	signoff run signoff/linkctl_eco.toml -D run=start -D odb=$(LINKCTL_START)/6_final.odb \
	    -D gds=$(LINKCTL_START)/6_final.gds --only $(subst $(comma)frozen,,$(LINKCTL_CHECKS)) \
	    --out $(LINKCTL_JUDGE)/start || true
	signoff run signoff/linkctl_eco.toml -D run=reroute -D odb=$(LINKCTL_REROUTE)/final.odb \
	    -D gds=$(LINKCTL_REROUTE)/final.gds --only $(LINKCTL_CHECKS) --out $(LINKCTL_JUDGE)/reroute || true
	signoff run signoff/linkctl_eco.toml -D run=repair -D odb=$(LINKCTL_REPAIR)/final.odb \
	    -D gds=$(LINKCTL_REPAIR)/final.gds --only $(LINKCTL_CHECKS) --out $(LINKCTL_JUDGE)/repair || true
	signoff run signoff/linkctl_eco.toml -D run=baseline -D odb=build/baseline/linkctl/results/asap7/linkctl/base/6_final.odb \
	    -D gds=build/baseline/linkctl/results/asap7/linkctl/base/6_final.gds --only $(LINKCTL_CHECKS) \
	    --out $(LINKCTL_JUDGE)/baseline || true

# Print the bars
bars-linkctl:
	tclsh tools/compare_bars.tcl -start $(LINKCTL_JUDGE)/start -reroute $(LINKCTL_JUDGE)/reroute \
	    -repair $(LINKCTL_JUDGE)/repair -baseline $(LINKCTL_JUDGE)/baseline -residuals $(LINKCTL_REPAIR)/residuals.tsv
