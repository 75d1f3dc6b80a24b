# Timing correlation of the tool with signoff (outside CI)

CORRELATE_THREADS ?= 4
CORRELATE_SIGNOFF_CORES ?= 4

AEAD_CORRELATE_START ?= $(AEAD_BUILD)/results/ihp-sg13g2/aead/base
AEAD_CORRELATE_REPAIR ?= build/repair/aead
AEAD_CORRELATE ?= build/correlate/aead
AEAD_CORRELATE_SIGNOFF ?= $(AEAD_CORRELATE)/signoff

LINKCTL_CORRELATE_START ?= build/linkctl/results/asap7/linkctl/base
LINKCTL_CORRELATE_REPAIR ?= build/repair/linkctl
LINKCTL_CORRELATE ?= build/correlate/linkctl
LINKCTL_CORRELATE_SIGNOFF ?= $(LINKCTL_CORRELATE)/signoff

# Targets of one block: target stem, variable stem, abutfix configuration
# Each database is timed by the tool's own scene sessions and by signoff, and tools/correlate.tcl compares them
# endpoint by endpoint. signoff's runs do not depend on the tool, so they are kept until their database changes.
define correlate_block
.PHONY: correlate-$(1) correlate-$(1)-tool correlate-$(1)-signoff

correlate-$(1): correlate-$(1)-tool correlate-$(1)-signoff
	@$$($(2)_CORRELATE_ENV) $$(call aead_logged,$$($(2)_CORRELATE)/compare,tclsh tools/correlate.tcl compare \
	    -config $(3) -tool $$($(2)_CORRELATE)/tool -signoff-start $$($(2)_CORRELATE_SIGNOFF)/start \
	    -signoff-repair $$($(2)_CORRELATE_SIGNOFF)/repair -out $$($(2)_CORRELATE))

correlate-$(1)-tool:
	@mkdir -p $$($(2)_CORRELATE)
	@$$($(2)_CORRELATE_ENV) tclsh tools/correlate.tcl tool -config $(3) -db $$($(2)_CORRELATE_START)/6_final.odb \
	    -label start -out $$($(2)_CORRELATE)/tool/start -threads $$(CORRELATE_THREADS)
	@$$($(2)_CORRELATE_ENV) tclsh tools/correlate.tcl tool -config $(3) -db $$($(2)_CORRELATE_REPAIR)/final.odb \
	    -label repair -out $$($(2)_CORRELATE)/tool/repair -threads $$(CORRELATE_THREADS)

correlate-$(1)-signoff: $$($(2)_CORRELATE_SIGNOFF)/start.log $$($(2)_CORRELATE_SIGNOFF)/repair.log

# signoff's verdict on slack is not what is compared, so its exit status is only shown; a scene that did not finish
# leaves no end line in its sta.tsv, on which the comparison fails.
$$($(2)_CORRELATE_SIGNOFF)/start.log: $$($(2)_CORRELATE_START)/6_final.odb
	@mkdir -p $$(dir $$@)
	@echo "correlate-$(1): signoff timing of the start"
	@$$($(2)_CORRELATE_ENV) $$($(2)_CORRELATE_RUN) -D run=start -D odb=$$< -D gds=$$(<:.odb=.gds) --only timing \
	    --out $$(@:.log=) > $$@.part 2>&1 || echo "correlate-$(1): signoff exited $$$$? on the start"; \
	    tail -n 1 $$@.part; mv $$@.part $$@

$$($(2)_CORRELATE_SIGNOFF)/repair.log: $$($(2)_CORRELATE_REPAIR)/final.odb
	@mkdir -p $$(dir $$@)
	@echo "correlate-$(1): signoff timing of the repair"
	@$$($(2)_CORRELATE_ENV) $$($(2)_CORRELATE_RUN) -D run=repair -D odb=$$< -D gds=$$(<:.odb=.gds) \
	    -D start=$$($(2)_CORRELATE_START)/6_final.odb --only timing --out $$(@:.log=) > $$@.part 2>&1 \
	    || echo "correlate-$(1): signoff exited $$$$? on the repair"; tail -n 1 $$@.part; mv $$@.part $$@
endef

# The engine's SDC takes its period from AEAD_PERIOD, read from the start's own SDC
AEAD_CORRELATE_ENV = $(call aead_need_period,$(AEAD_CORRELATE_START)); export AEAD_PERIOD=$$period;
AEAD_CORRELATE_RUN = signoff run -j $(CORRELATE_SIGNOFF_CORES) signoff/aead_eco.toml -D period=$$period
LINKCTL_CORRELATE_ENV =
LINKCTL_CORRELATE_RUN = signoff run -j $(CORRELATE_SIGNOFF_CORES) signoff/linkctl_eco.toml

$(eval $(call correlate_block,aead,AEAD,blocks/aead/abutfix.cfg))
$(eval $(call correlate_block,linkctl,LINKCTL,blocks/linkctl/abutfix.cfg))
