# Full-size repair runs of the link controller (outside CI)

LINKCTL_START := build/linkctl/results/asap7/linkctl/base
LINKCTL_REPAIR := build/repair/linkctl
LINKCTL_REROUTE := build/reroute/linkctl
LINKCTL_JUDGE := build/judge/linkctl
LINKCTL_REPLAY := build/replay/linkctl
comma := ,

.PHONY: repair-linkctl reroute-linkctl replay-linkctl judge-linkctl bars-linkctl release-linkctl \
	judge-linkctl-start judge-linkctl-reroute judge-linkctl-repair judge-linkctl-baseline judge-linkctl-replay

# Repair the routed start into a fresh folder
LINKCTL_ROUNDS ?= 3
LINKCTL_MINUTES ?= 120
repair-linkctl:
	rm -rf $(LINKCTL_REPAIR)
	mkdir -p $(dir $(LINKCTL_REPAIR))
	/usr/bin/time -v bin/abutfix repair -config blocks/linkctl/abutfix.cfg -db $(LINKCTL_START)/6_final.odb \
	    -rounds $(LINKCTL_ROUNDS) -minutes $(LINKCTL_MINUTES) -out $(LINKCTL_REPAIR) 2>&1 | tee $(LINKCTL_REPAIR).log

# Reroute exactly the nets that the repair rerouted, with no move, for the noise of the bars
reroute-linkctl:
	rm -rf $(LINKCTL_REROUTE)
	mkdir -p $(dir $(LINKCTL_REROUTE))
	bin/abutfix reroute -config blocks/linkctl/abutfix.cfg -db $(LINKCTL_START)/6_final.odb \
	    -changes $(LINKCTL_REPAIR)/changes.tsv -nets $(LINKCTL_REPAIR)/rerouted_nets.txt \
	    -out $(LINKCTL_REROUTE) 2>&1 | tee $(LINKCTL_REROUTE).log

# Replay the repair's change list on the start
replay-linkctl:
	rm -rf $(LINKCTL_REPLAY)
	mkdir -p $(dir $(LINKCTL_REPLAY))
	bin/abutfix replay -config blocks/linkctl/abutfix.cfg -db $(LINKCTL_START)/6_final.odb \
	    -changes $(LINKCTL_REPAIR)/changes.tsv -out $(LINKCTL_REPLAY) 2>&1 | tee $(LINKCTL_REPLAY).log

# Judge start, reroute, repair, baseline and replay in fresh signoff runs, each in its own folder
# The start is the frozen check's own reference, so that check is left out of its run. The replay is judged against the
# repair, whose placement and wiring it must reproduce. The runs are independent, so `make -j5 judge-linkctl` runs them
# side by side.
LINKCTL_CHECKS ?= timing,routing,drc,lvs,placement,frozen,equiv,antenna
LINKCTL_BASELINE ?= build/baseline/linkctl/results/asap7/linkctl/base
LINKCTL_SIGNOFF = signoff run signoff/linkctl_eco.toml
judge-linkctl: judge-linkctl-start judge-linkctl-reroute judge-linkctl-repair judge-linkctl-baseline judge-linkctl-replay

judge-linkctl-start:
	mkdir -p $(LINKCTL_JUDGE)
	$(LINKCTL_SIGNOFF) -D run=start -D odb=$(LINKCTL_START)/6_final.odb -D gds=$(LINKCTL_START)/6_final.gds \
	    --only $(subst $(comma)frozen,,$(LINKCTL_CHECKS)) --out $(LINKCTL_JUDGE)/start > $(LINKCTL_JUDGE)-start.log 2>&1 || true

judge-linkctl-reroute:
	mkdir -p $(LINKCTL_JUDGE)
	$(LINKCTL_SIGNOFF) -D run=reroute -D odb=$(LINKCTL_REROUTE)/final.odb -D gds=$(LINKCTL_REROUTE)/final.gds \
	    --only $(LINKCTL_CHECKS) --out $(LINKCTL_JUDGE)/reroute > $(LINKCTL_JUDGE)-reroute.log 2>&1 || true

judge-linkctl-repair:
	mkdir -p $(LINKCTL_JUDGE)
	$(LINKCTL_SIGNOFF) -D run=repair -D odb=$(LINKCTL_REPAIR)/final.odb -D gds=$(LINKCTL_REPAIR)/final.gds \
	    --only $(LINKCTL_CHECKS) --out $(LINKCTL_JUDGE)/repair > $(LINKCTL_JUDGE)-repair.log 2>&1 || true

judge-linkctl-baseline:
	mkdir -p $(LINKCTL_JUDGE)
	$(LINKCTL_SIGNOFF) -D run=baseline -D odb=$(LINKCTL_BASELINE)/6_final.odb -D gds=$(LINKCTL_BASELINE)/6_final.gds \
	    --only $(LINKCTL_CHECKS) --out $(LINKCTL_JUDGE)/baseline > $(LINKCTL_JUDGE)-baseline.log 2>&1 || true

judge-linkctl-replay:
	mkdir -p $(LINKCTL_JUDGE)
	$(LINKCTL_SIGNOFF) -D run=replay -D odb=$(LINKCTL_REPLAY)/final.odb -D gds=$(LINKCTL_REPLAY)/final.gds \
	    -D start=$(LINKCTL_REPAIR)/final.odb --only frozen,routing,drc --out $(LINKCTL_JUDGE)/replay \
	    > $(LINKCTL_JUDGE)-replay.log 2>&1 || true

# Print the bars, with the stock rules by place on the whole die where make drc-linkctl has compared them
LINKCTL_STOCK_DRC ?= build/drc/linkctl_wires/repair.start.txt
bars-linkctl:
	tclsh tools/compare_bars.tcl -start $(LINKCTL_JUDGE)/start -reroute $(LINKCTL_JUDGE)/reroute \
	    -repair $(LINKCTL_JUDGE)/repair -baseline $(LINKCTL_JUDGE)/baseline -residuals $(LINKCTL_REPAIR)/residuals.tsv \
	    $(if $(wildcard $(LINKCTL_STOCK_DRC)),-stock-drc $(LINKCTL_STOCK_DRC)) -full-drc $(FULLDRC_LINKCTL)/repair.start.txt

# Every full-size run on the frozen start: repair, then its reroute and replay side by side, then the judges and bars
# The baseline has its own target (make baseline-linkctl), which must have run first.
release-linkctl:
	$(MAKE) --no-print-directory repair-linkctl
	$(MAKE) --no-print-directory -j2 reroute-linkctl replay-linkctl
	$(MAKE) --no-print-directory -j5 judge-linkctl
	$(MAKE) --no-print-directory bars-linkctl
