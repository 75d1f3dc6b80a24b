# AEAD engine repair chain (outside CI)

AEAD_THREADS ?= 4
AEAD_ROUNDS ?= 3
AEAD_MINUTES ?= 120
AEAD_CHECKS ?= timing,routing,drc,lvs,placement,frozen,equiv,antenna
AEAD_SIGNOFF_CORES ?= 4
AEAD_RELEASE_ROUNDS ?= 3
AEAD_DRC_THREADS ?= 4
AEAD_STOCK_DECK ?= $(FLOW_HOME)/platforms/ihp-sg13g2/drc/sg13g2_minimal.lydrc
AEAD_REPAIR_CONFIG ?= blocks/aead/abutfix.cfg

# The SDC takes its period from AEAD_PERIOD, so every run of the chain reads it from the start's own written SDC. A
# chain that is given another period than its start was built for would judge the wrong clock.
aead_period = $$(sed -n 's/^create_clock .*-period \([0-9.]*\) .*/\1/p' $(1)/6_final.sdc | head -n 1)
aead_need_period = period=$(call aead_period,$(1)); [ -n "$$period" ] || { echo "aead: no clock period in $(1)/6_final.sdc"; exit 1; }

# Run a command with its output in a log, keeping its exit status
aead_logged = ($(2); echo $$? > $(1).status) 2>&1 | tee $(1).log; exit $$(cat $(1).status)

# Targets of one configuration: configuration name, target stem, flow configuration, start build folder
define aead_chain
$(2)_START := $(4)/results/ihp-sg13g2/$(1)/base
$(2)_REPAIR := build/repair/$(1)
$(2)_REROUTE := build/reroute/$(1)
$(2)_REPLAY := build/replay/$(1)
$(2)_JUDGE := build/judge/$(1)
$(2)_BASELINE_WORK := build/baseline/$(1)
$(2)_BASELINE := build/baseline/$(1)/results/ihp-sg13g2/$(1)/base
$(2)_DRC := build/drc/$(1)
$(2)_PICTURES := build/pictures/$(1)
$(2)_RELEASE := build/release/$(1)
$(2)_SIGNOFF = signoff run -j $$(AEAD_SIGNOFF_CORES) signoff/$(1)_eco.toml

.PHONY: baseline-$(2) check-$(2) repair-$(2) reroute-$(2) replay-$(2) judge-$(2) judge-$(2)-start judge-$(2)-reroute \
	judge-$(2)-repair judge-$(2)-baseline judge-$(2)-replay bars-$(2) drc-$(2) pictures-$(2) release-$(2) \
	release-$(2)-full

# Run the owner's whitespace script on the routed start
baseline-$(2):
	BASELINE_CORES=$$(BASELINE_CORES) baseline/run.sh $$(AEAD_FLOW_DIR)/$(3) $$($(2)_START) $$($(2)_BASELINE_WORK) \
	    deck/sg13g2_abutment.drc

# Report the start's weakpoints and the table's agreement with the deck
check-$(2):
	rm -rf build/check/$(1)
	mkdir -p build/check
	@$$(call aead_need_period,$$($(2)_START)); \
	$$(call aead_logged,build/check/$(1),AEAD_PERIOD=$$$$period bin/abutfix check -config $$(AEAD_REPAIR_CONFIG) \
	    -db $$($(2)_START)/6_final.odb -threads $$(AEAD_THREADS) -out build/check/$(1))

# Repair the routed start into a fresh folder
repair-$(2):
	rm -rf $$($(2)_REPAIR)
	mkdir -p $$(dir $$($(2)_REPAIR))
	@$$(call aead_need_period,$$($(2)_START)); echo "aead: repair of $(1) at $$$$period ns"; \
	$$(call aead_logged,$$($(2)_REPAIR),AEAD_PERIOD=$$$$period /usr/bin/time -v bin/abutfix repair \
	    -config $$(AEAD_REPAIR_CONFIG) -db $$($(2)_START)/6_final.odb -rounds $$(AEAD_ROUNDS) -minutes $$(AEAD_MINUTES) -threads $$(AEAD_THREADS) \
	    -out $$($(2)_REPAIR))

# Reroute exactly the nets that the repair rerouted, with no move, for the noise of the bars
reroute-$(2):
	rm -rf $$($(2)_REROUTE)
	mkdir -p $$(dir $$($(2)_REROUTE))
	@$$(call aead_need_period,$$($(2)_START)); \
	$$(call aead_logged,$$($(2)_REROUTE),AEAD_PERIOD=$$$$period bin/abutfix reroute -config $$(AEAD_REPAIR_CONFIG) \
	    -db $$($(2)_START)/6_final.odb -changes $$($(2)_REPAIR)/changes.tsv -nets $$($(2)_REPAIR)/rerouted_nets.txt \
	    -threads $$(AEAD_THREADS) -out $$($(2)_REROUTE))

# Replay the repair's change list on the start
replay-$(2):
	rm -rf $$($(2)_REPLAY)
	mkdir -p $$(dir $$($(2)_REPLAY))
	@$$(call aead_need_period,$$($(2)_START)); \
	$$(call aead_logged,$$($(2)_REPLAY),AEAD_PERIOD=$$$$period bin/abutfix replay -config $$(AEAD_REPAIR_CONFIG) \
	    -db $$($(2)_START)/6_final.odb -changes $$($(2)_REPAIR)/changes.tsv -threads $$(AEAD_THREADS) \
	    -out $$($(2)_REPLAY))

# Judge start, reroute, repair, baseline and replay in fresh signoff runs, each in its own folder
# The start is the frozen check's own reference, so that check is left out of its run. The replay is judged against
# the repair, whose placement and wiring it must reproduce.
judge-$(2): judge-$(2)-start judge-$(2)-reroute judge-$(2)-repair judge-$(2)-baseline judge-$(2)-replay

judge-$(2)-start:
	mkdir -p $$($(2)_JUDGE)
	@$$(call aead_need_period,$$($(2)_START)); echo "aead: judging the start of $(1) at $$$$period ns"; \
	$$($(2)_SIGNOFF) -D run=start -D period=$$$$period -D odb=$$($(2)_START)/6_final.odb \
	    -D gds=$$($(2)_START)/6_final.gds --only $$(subst $$(comma)frozen,,$$(AEAD_CHECKS)) --out $$($(2)_JUDGE)/start \
	    > $$($(2)_JUDGE)-start.log 2>&1 || true; tail -n 1 $$($(2)_JUDGE)-start.log

judge-$(2)-reroute judge-$(2)-repair: judge-$(2)-%:
	mkdir -p $$($(2)_JUDGE)
	@$$(call aead_need_period,$$($(2)_START)); echo "aead: judging the $$* of $(1) at $$$$period ns"; \
	$$($(2)_SIGNOFF) -D run=$$* -D period=$$$$period -D odb=build/$$*/$(1)/final.odb -D gds=build/$$*/$(1)/final.gds \
	    -D start=$$($(2)_START)/6_final.odb --only $$(AEAD_CHECKS) --out $$($(2)_JUDGE)/$$* \
	    > $$($(2)_JUDGE)-$$*.log 2>&1 || true; tail -n 1 $$($(2)_JUDGE)-$$*.log

judge-$(2)-baseline:
	mkdir -p $$($(2)_JUDGE)
	@$$(call aead_need_period,$$($(2)_START)); echo "aead: judging the baseline of $(1) at $$$$period ns"; \
	$$($(2)_SIGNOFF) -D run=baseline -D period=$$$$period -D odb=$$($(2)_BASELINE)/6_final.odb \
	    -D gds=$$($(2)_BASELINE)/6_final.gds -D start=$$($(2)_START)/6_final.odb --only $$(AEAD_CHECKS) \
	    --out $$($(2)_JUDGE)/baseline > $$($(2)_JUDGE)-baseline.log 2>&1 || true; tail -n 1 $$($(2)_JUDGE)-baseline.log

judge-$(2)-replay:
	mkdir -p $$($(2)_JUDGE)
	@$$(call aead_need_period,$$($(2)_START)); echo "aead: judging the replay of $(1) at $$$$period ns"; \
	$$($(2)_SIGNOFF) -D run=replay -D period=$$$$period -D odb=$$($(2)_REPLAY)/final.odb -D gds=$$($(2)_REPLAY)/final.gds \
	    -D start=$$($(2)_REPAIR)/final.odb --only frozen,routing,drc --out $$($(2)_JUDGE)/replay \
	    > $$($(2)_JUDGE)-replay.log 2>&1 || true; tail -n 1 $$($(2)_JUDGE)-replay.log

# Print the bars, with the stock rules by place on the whole die where drc-$(2) has compared them
bars-$(2):
	tclsh tools/compare_bars.tcl -deck sg13g2_abutment -start $$($(2)_JUDGE)/start -reroute $$($(2)_JUDGE)/reroute \
	    -repair $$($(2)_JUDGE)/repair -baseline $$($(2)_JUDGE)/baseline -residuals $$($(2)_REPAIR)/residuals.tsv \
	    $$(if $$(wildcard $$($(2)_DRC)/repair.start.txt),-stock-drc $$($(2)_DRC)/repair.start.txt) \
	    -full-drc build/fulldrc/$(1)/repair.start.txt

$$(foreach run,start reroute repair baseline,$$(eval $$(call aead_drc_run,$(2),$(1),$$(run))))

# Compare each run with the start, and the repair with its unedited reroute; a new marker fails the target
drc-$(2): $$(foreach run,start reroute repair baseline,$$($(2)_DRC)/$$(run)/markers.tsv $$($(2)_DRC)/$$(run)/cells.tsv)
	@status=0; \
	for pair in start:reroute start:repair start:baseline reroute:repair; do \
	  base=$$$${pair%%:*}; run=$$$${pair#*:}; \
	  case $$$$run in \
	    reroute) database=$$(call aead_layout,$(2),reroute).odb ;; \
	    repair) database=$$(call aead_layout,$(2),repair).odb ;; \
	    baseline) database=$$(call aead_layout,$(2),baseline).odb ;; \
	  esac; \
	  echo "drc-$(2): $$$$run against the $$$$base"; \
	  tclsh tools/compare_drc.tcl -start $$($(2)_DRC)/$$$$base/markers.tsv -start-cells $$($(2)_DRC)/$$$$base/cells.tsv \
	    -other $$($(2)_DRC)/$$$$run/markers.tsv -other-cells $$($(2)_DRC)/$$$$run/cells.tsv -other-db $$$$database \
	    -name $$$$run -work $$($(2)_DRC)/$$$$run.$$$$base -out $$($(2)_DRC)/$$$$run.$$$$base.txt || status=1; \
	done; \
	echo "drc-$(2): reports in $$($(2)_DRC)/RUN.BASE.txt"; \
	exit $$$$status

# Draw the placement of start, repair and baseline
pictures-$(2):
	@mkdir -p $$($(2)_PICTURES); failed=0; \
	for run in start repair baseline; do \
	  ODB=$$$$(case $$$$run in start) echo $$(call aead_layout,$(2),start).odb;; repair) echo $$(call aead_layout,$(2),repair).odb;; \
	    baseline) echo $$(call aead_layout,$(2),baseline).odb;; esac) PNG=$$($(2)_PICTURES)/placement_$$$$run.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit runs/linkctl-start/placement_image.tcl \
	    > $$($(2)_PICTURES)/picture_$$$$run.log 2>&1 && echo "pictures-$(2): $$($(2)_PICTURES)/placement_$$$$run.png" \
	    || { failed=1; echo "pictures-$(2): $$$$run failed, see $$($(2)_PICTURES)/picture_$$$$run.log"; }; \
	done; exit $$$$failed

# Every run on a routed start: repair, then its reroute and replay side by side, then the judges and bars
# The baseline has its own target, which must have run first.
release-$(2):
	$$(MAKE) --no-print-directory repair-$(2)
	$$(MAKE) --no-print-directory -j2 reroute-$(2) replay-$(2)
	$$(MAKE) --no-print-directory -j$$(RELEASE_JUDGE_JOBS) judge-$(2)
	$$(MAKE) --no-print-directory bars-$(2)

# The whole chain from an empty build/, with each step's start, seconds and exit status in times.tsv
# A failed flow, baseline, repair, reroute or replay stops the chain. The repair and the replay exit 1 when they leave
# weakpoints that count against the bar, so their steps are judged by the files that they write. Failed bars and DRC
# comparisons are findings, printed and counted in the status of the last step.
release-$(2)-full: RELEASE := $$($(2)_RELEASE)
release-$(2)-full:
	@mkdir -p $$(RELEASE); printf 'step\tstarted\tseconds\tstatus\n' > $$(RELEASE)/times.tsv; \
	  echo "release: commit $$$$(git rev-parse HEAD) $$$$(git status --porcelain | wc -l) changed files, started $$$$(date -u +%FT%TZ)" \
	  | tee $$(RELEASE)/commit.txt
	$$(call release_step,start,$$(RELEASE_MAKE) $(5))
	$$(call release_step,baseline+judge-start+repair,$$(RELEASE_MAKE) -k -j3 baseline-$(2) judge-$(2)-start repair-$(2) \
	    BASELINE_CHECK_DRC=0 AEAD_ROUNDS=$$(AEAD_RELEASE_ROUNDS) AEAD_MINUTES=$$(RELEASE_MINUTES); test -f $$($(2)_BASELINE)/6_final.odb \
	    && test -f $$($(2)_REPAIR)/final.odb && test -f $$($(2)_REPAIR)/report.json)
	$$(call release_step,reroute+replay,$$(RELEASE_MAKE) -k -j2 reroute-$(2) replay-$(2); \
	    test -f $$($(2)_REROUTE)/final.odb && test -f $$($(2)_REPLAY)/final.odb)
	$$(call release_step,judges,$$(RELEASE_MAKE) -j$$(RELEASE_JUDGE_JOBS) judge-$(2)-reroute judge-$(2)-repair judge-$(2)-baseline \
	    judge-$(2)-replay,keep)
	$$(call release_step,drc,$$(RELEASE_MAKE) drc-$(2) > $$(RELEASE)/drc.txt 2>&1; s=$$$$?; tail -20 $$(RELEASE)/drc.txt; \
	    (exit $$$$s),keep)
	$$(call release_step,fulldrc,timeout $$(RELEASE_FULLDRC_MINUTES)m $$(RELEASE_MAKE) fulldrc-$(2) \
	    > $$(RELEASE)/fulldrc.txt 2>&1; s=$$$$?; tail -20 $$(RELEASE)/fulldrc.txt; (exit $$$$s),keep)
	$$(call release_step,bars,$$(RELEASE_MAKE) bars-$(2) > $$(RELEASE)/bars.txt 2>&1; s=$$$$?; cat $$(RELEASE)/bars.txt; \
	    (exit $$$$s),keep)
	$$(call release_step,pictures,$$(RELEASE_MAKE) pictures-$(2) $(2)_PICTURES=$$(RELEASE),keep)
	@echo "release: step times in $$(RELEASE)/times.tsv"; column -t $$(RELEASE)/times.tsv; \
	  awk -F'\t' 'NR > 1 && $$$$4 != 0 { bad++ } END { exit bad > 0 }' $$(RELEASE)/times.tsv
endef

# Run the kit's flow deck on one whole layout and list its instances: target stem, configuration name, run
define aead_drc_run
$$($(1)_DRC)/$(3)/markers.tsv: $$(call aead_layout,$(1),$(3)).gds
	STOCK_DRC_THREADS=$$(AEAD_DRC_THREADS) tools/stock_drc.sh -deck $$(AEAD_STOCK_DECK) $$< $(2) $$($(1)_DRC)/$(3)

$$($(1)_DRC)/$(3)/cells.tsv: $$(call aead_layout,$(1),$(3)).odb
	@mkdir -p $$($(1)_DRC)/$(3)
	DRC_LAYOUT_MODE=cells DRC_LAYOUT_DB=$$< DRC_LAYOUT_OUT=$$@ openroad -no_init -no_splash -exit tools/drc_layout.tcl
endef

# Layout of one run, without its extension: target stem, run
aead_layout = $(if $(filter start,$(2)),$($(1)_START)/6_final,$(if $(filter baseline,$(2)),$($(1)_BASELINE)/6_final,build/$(2)/$(if $(filter aead-small,$(1)),aead_small,aead)/final))

$(eval $(call aead_chain,aead,aead,config.mk,$(AEAD_BUILD),aead-start))
$(eval $(call aead_chain,aead_small,aead-small,config_small.mk,$(AEAD_SMALL_BUILD),aead-small-start))
