# Full kit deck on the layers that a repair redraws, by rule and place (outside CI)

# Each layout is named without its extension; its .gds and .odb must both exist. An empty baseline leaves it out.
FULL_DRC_THREADS ?= 4
FULLDRC_LINKCTL_START ?= build/linkctl/results/asap7/linkctl/base/6_final
FULLDRC_LINKCTL_REPAIR ?= build/repair/linkctl/final
FULLDRC_LINKCTL_BASELINE ?= build/baseline/linkctl/results/asap7/linkctl/base/6_final
FULLDRC_LINKCTL ?= build/fulldrc/linkctl
# The ASAP7 clip deck in deep mode keeps to about one core, so its clips run as bands at once
FULLDRC_LINKCTL_BANDS ?= 3
FULLDRC_AEAD_START ?= build/aead/results/ihp-sg13g2/aead/base/6_final
FULLDRC_AEAD_REPAIR ?= build/repair/aead/final
FULLDRC_AEAD_BASELINE ?= build/baseline/aead/results/ihp-sg13g2/aead/base/6_final
FULLDRC_AEAD ?= build/fulldrc/aead
# The IHP SG13G2 full deck finished on the engine's whole die in 18 minutes, so it runs whole as well, on the three
# layouts at once
FULLDRC_AEAD_DIE ?= -die

.PHONY: fulldrc-linkctl fulldrc-aead fulldrc-aead-small

# Run the flow's ASAP7 deck with every rule on the clips of the link controller's repair
fulldrc-linkctl:
	FULL_DRC_THREADS=$(FULL_DRC_THREADS) FULL_DRC_BANDS=$(FULLDRC_LINKCTL_BANDS) tools/full_drc.sh $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc linkctl \
	    $(FULLDRC_LINKCTL_START) $(FULLDRC_LINKCTL_REPAIR) $(FULLDRC_LINKCTL_BASELINE) $(FULLDRC_LINKCTL)

# Run the kit's sg13g2_maximal deck on the clips of the engine's repair and on its whole die
fulldrc-aead:
	FULL_DRC_THREADS=$(FULL_DRC_THREADS) FULL_DRC_AT_ONCE=1 tools/full_drc.sh $(FULLDRC_AEAD_DIE) \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/drc/sg13g2_maximal.lydrc aead \
	    $(FULLDRC_AEAD_START) $(FULLDRC_AEAD_REPAIR) $(FULLDRC_AEAD_BASELINE) $(FULLDRC_AEAD)

# Run the same on the engine's small configuration
fulldrc-aead-small:
	$(MAKE) --no-print-directory fulldrc-aead FULLDRC_AEAD=build/fulldrc/aead_small \
	    FULLDRC_AEAD_START=build/aead_small/results/ihp-sg13g2/aead_small/base/6_final \
	    FULLDRC_AEAD_REPAIR=build/repair/aead_small/final \
	    FULLDRC_AEAD_BASELINE=build/baseline/aead_small/results/ihp-sg13g2/aead_small/base/6_final
