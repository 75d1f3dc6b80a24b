# ASAP7 abutment deck

DECK_BUILD := build/deck
DECK_PYTHON := $(or $(PYTHON_EXE),python3)
DECK_GCD := $(DECK_BUILD)/gcd
DECK_GCD_GDS := $(DECK_GCD)/results/asap7/gcd/base/6_final.gds

# Weakened copies of the deck that deck-test must catch
DECK_FAULTS := rails_kept collinear_flagged rows_merged parent_dropped order_swapped grandparent_dropped

.PHONY: deck-test deck-sample deck-timing deck-faults
test: deck-test

deck-test:
	$(DECK_PYTHON) tests/deck/deck_tests.py --jobs 3

deck-sample:
	$(DECK_PYTHON) tests/deck/pair_sample.py --pairs 4000

# Run time on the stock gcd block, alone and tiled 12 x 12 (about 100,000 cells)
deck-timing: $(DECK_GCD_GDS)
	deck/run_deck.sh $(DECK_GCD_GDS) gcd $(DECK_BUILD)/gcd_markers.tsv
	$(DECK_PYTHON) tests/deck/tile_gds.py $(DECK_GCD_GDS) gcd 12 $(DECK_BUILD)/gcd_tiled.gds
	/usr/bin/time -f "deck-timing: %e s wall, %M kB peak" \
	  deck/run_deck.sh $(DECK_BUILD)/gcd_tiled.gds gcd_tiled $(DECK_BUILD)/gcd_tiled_markers.tsv

$(DECK_GCD_GDS):
	@mkdir -p $(DECK_GCD)
	cd $(DECK_GCD) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(abspath $(DECK_GCD)) NUM_CORES=3 \
	  > $(abspath $(DECK_GCD))/flow.log 2>&1 || { tail -n 20 $(abspath $(DECK_GCD))/flow.log; exit 1; }

# Check that each weakened deck fails deck-test
deck-faults:
	@mkdir -p $(DECK_BUILD)/faults
	@set -e; for fault in $(DECK_FAULTS); do \
	  case $$fault in \
	    rails_kept) edit='s/v0.not_interacting(rails).not_interacting(row_edges).inside(outline_region)/v0/' ;; \
	    collinear_flagged) edit='/next if members.all?/d' ;; \
	    rows_merged) edit='s/rows\[\[bottom, view\[:height\]\]\]/rows[[0, view[:height]]]/' ;; \
	    parent_dropped) edit='s/full = trans \* local/full = local/' ;; \
	    order_swapped) edit='s/full = trans \* local/full = local * trans/' ;; \
	    grandparent_dropped) edit='s/walk.call(child, full)/walk.call(child, local)/' ;; \
	    *) echo "deck-faults: no edit for $$fault"; exit 1 ;; \
	  esac; \
	  echo "deck-faults: $$fault"; \
	  sed "$$edit" deck/asap7_abutment.drc > $(DECK_BUILD)/faults/$$fault.drc; \
	  ! cmp -s deck/asap7_abutment.drc $(DECK_BUILD)/faults/$$fault.drc || { echo "deck-faults: $$fault left the deck unchanged"; exit 1; }; \
	  if $(DECK_PYTHON) tests/deck/deck_tests.py --jobs 3 --deck $(DECK_BUILD)/faults/$$fault.drc \
	       --out $(DECK_BUILD)/faults/$$fault > $(DECK_BUILD)/faults/$$fault.log 2>&1; then \
	    echo "deck-faults: $$fault passed deck-test, so the tests miss it"; exit 1; fi; \
	  grep "FAIL" $(DECK_BUILD)/faults/$$fault.log | sed 's/^/deck-faults:   /'; \
	  echo "deck-faults: $$fault caught"; \
	done
