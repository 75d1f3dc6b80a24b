# Stock DRC markers of the full-size link controller compared by rule and place (outside CI)

# DRC_MODE=wires runs the deck on the wire and via layers from M2 up, all on the whole layout
DRC_MODE ?= wires
DRC_LINKCTL = build/drc/linkctl_$(DRC_MODE)
STOCK_DRC_THREADS ?= 4
DRC_LINKCTL_RUNS ?= reroute repair baseline
DRC_LAYOUT_start := build/linkctl/results/asap7/linkctl/base/6_final
DRC_LAYOUT_reroute := build/reroute/linkctl/final
DRC_LAYOUT_repair := build/repair/linkctl/final
DRC_LAYOUT_replay := build/replay/linkctl/final
DRC_LAYOUT_baseline := build/baseline/linkctl/results/asap7/linkctl/base/6_final

.PHONY: drc-linkctl

# Run the deck on one layout and list its instances
define drc_layout_rules
$(DRC_LINKCTL)/$(1)/markers.tsv: $(DRC_LAYOUT_$(1)).gds
	STOCK_DRC_THREADS=$(STOCK_DRC_THREADS) tools/stock_drc.sh $(if $(filter wires,$(DRC_MODE)),-wires) $$< linkctl $(DRC_LINKCTL)/$(1)

$(DRC_LINKCTL)/$(1)/cells.tsv: $(DRC_LAYOUT_$(1)).odb
	@mkdir -p $(DRC_LINKCTL)/$(1)
	DRC_LAYOUT_MODE=cells DRC_LAYOUT_DB=$$< DRC_LAYOUT_OUT=$$@ openroad -no_init -no_splash -exit tools/drc_layout.tcl
endef
$(foreach run,start reroute repair replay baseline,$(eval $(call drc_layout_rules,$(run))))

# Compare each run with the start, and the repair with its unedited reroute, then fail if any has a new marker
drc-linkctl: $(foreach run,start $(DRC_LINKCTL_RUNS),$(DRC_LINKCTL)/$(run)/markers.tsv $(DRC_LINKCTL)/$(run)/cells.tsv)
	@status=0; \
	for pair in $(foreach run,$(DRC_LINKCTL_RUNS),start:$(run)) $(if $(filter reroute,$(DRC_LINKCTL_RUNS)),$(if $(filter repair,$(DRC_LINKCTL_RUNS)),reroute:repair)); do \
	  base=$${pair%%:*}; run=$${pair#*:}; \
	  case $$run in \
	    reroute) database=$(DRC_LAYOUT_reroute).odb ;; \
	    repair) database=$(DRC_LAYOUT_repair).odb ;; \
	    replay) database=$(DRC_LAYOUT_replay).odb ;; \
	    baseline) database=$(DRC_LAYOUT_baseline).odb ;; \
	    *) echo "drc-linkctl: unknown run $$run"; exit 2 ;; \
	  esac; \
	  echo "drc-linkctl: $$run against the $$base"; \
	  tclsh tools/compare_drc.tcl -start $(DRC_LINKCTL)/$$base/markers.tsv -start-cells $(DRC_LINKCTL)/$$base/cells.tsv \
	    -other $(DRC_LINKCTL)/$$run/markers.tsv -other-cells $(DRC_LINKCTL)/$$run/cells.tsv -other-db $$database \
	    -name $$run -work $(DRC_LINKCTL)/$$run.$$base -out $(DRC_LINKCTL)/$$run.$$base.txt || status=1; \
	done; \
	echo "drc-linkctl: reports in $(DRC_LINKCTL)/RUN.BASE.txt"; \
	exit $$status

# Stock DRC markers of the reduced link controller, for its start and repair folders under build/ci
# DRC_CI_PAIRS lists BASE:RUN pairs, each run a folder build/ci/RUN holding final.gds and final.odb, or start.
DRC_CI = build/drc/linkctl_ci
DRC_CI_PAIRS ?= start:repair
drc_ci_runs = $(sort $(subst :, ,$(DRC_CI_PAIRS)))

.PHONY: drc-linkctl-ci
drc-linkctl-ci:
	@set -e; \
	for run in $(drc_ci_runs); do \
	  if [ $$run = start ]; then layout=$(CI_START)/6_final; else layout=build/ci/$$run/final; fi; \
	  [ -f $$layout.gds ] && [ -f $$layout.odb ] || { echo "drc-linkctl-ci: $$layout.gds or .odb is missing"; exit 2; }; \
	  if [ ! $(DRC_CI)/$$run/markers.tsv -nt $$layout.gds ]; then \
	    STOCK_DRC_THREADS=$(STOCK_DRC_THREADS) tools/stock_drc.sh -wires $$layout.gds linkctl_ci $(DRC_CI)/$$run; \
	  fi; \
	  if [ ! $(DRC_CI)/$$run/cells.tsv -nt $$layout.odb ]; then \
	    DRC_LAYOUT_MODE=cells DRC_LAYOUT_DB=$$layout.odb DRC_LAYOUT_OUT=$(DRC_CI)/$$run/cells.tsv \
	      openroad -no_init -no_splash -exit tools/drc_layout.tcl; \
	  fi; \
	done; \
	status=0; \
	for pair in $(DRC_CI_PAIRS); do \
	  base=$${pair%%:*}; run=$${pair#*:}; \
	  if [ $$run = start ]; then database=$(CI_START)/6_final.odb; else database=build/ci/$$run/final.odb; fi; \
	  echo "drc-linkctl-ci: $$run against $$base"; \
	  tclsh tools/compare_drc.tcl -start $(DRC_CI)/$$base/markers.tsv -start-cells $(DRC_CI)/$$base/cells.tsv \
	    -other $(DRC_CI)/$$run/markers.tsv -other-cells $(DRC_CI)/$$run/cells.tsv -other-db $$database \
	    -name $$run -work $(DRC_CI)/$$run.$$base -out $(DRC_CI)/$$run.$$base.txt || { code=$$?; [ $$code -le $$status ] || status=$$code; }; \
	done; \
	echo "drc-linkctl-ci: reports in $(DRC_CI)/RUN.BASE.txt"; \
	exit $$status
