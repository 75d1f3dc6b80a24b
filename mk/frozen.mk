# Full-size runs on a frozen start (outside CI)
#
# `make frozen-linkctl FROZEN=DIR` and `make frozen-aead FROZEN=DIR` repair a start that an earlier chain built and
# kept, in DIR (that chain's build/ folder), without building it again: the start and the baseline are linked from
# DIR, their signoff judgements are copied from it, and the repair, the unedited reroute, the replay, their judgements,
# the bars, the placement pictures and the stock DRC by place run here. Step times go to build/frozen/BLOCK/times.tsv.

FROZEN_RUNS := build/frozen
FROZEN_ROUNDS ?= 3
FROZEN_MINUTES ?= 120

.PHONY: frozen-linkctl frozen-aead

# Link a kept start and baseline and copy their judgements: block name, start folder, baseline folder
define frozen_links
	@test -n "$(FROZEN)" || { echo "frozen: FROZEN must name the build/ folder of the chain that made the start"; exit 2; }
	@for path in $(FROZEN)/$(2) $(FROZEN)/$(3) $(FROZEN)/judge/$(1)/start/report.json \
	    $(FROZEN)/judge/$(1)/baseline/report.json; do \
	  test -e $$path || { echo "frozen: $$path is missing"; exit 2; }; done
	@mkdir -p build/baseline build/judge/$(1) $(FROZEN_RUNS)/$(1)
	@test -e build/$(2) || ln -sfn $(abspath $(FROZEN))/$(2) build/$(2)
	@test -e build/$(3) || ln -sfn $(abspath $(FROZEN))/$(3) build/$(3)
	@for run in start baseline; do rm -rf build/judge/$(1)/$$run; cp -a $(FROZEN)/judge/$(1)/$$run build/judge/$(1)/$$run; done
	@printf 'step\tstarted\tseconds\tstatus\n' > $(FROZEN_RUNS)/$(1)/times.tsv
	@echo "frozen: commit $$(git rev-parse HEAD) $$(git status --porcelain | wc -l) changed files, start from $(FROZEN)," \
	  "started $$(date -u +%FT%TZ)" | tee $(FROZEN_RUNS)/$(1)/commit.txt
endef

frozen-linkctl: RELEASE := $(FROZEN_RUNS)/linkctl
frozen-linkctl:
	$(call frozen_links,linkctl,linkctl,baseline/linkctl)
	$(call release_step,repair,$(RELEASE_MAKE) repair-linkctl LINKCTL_ROUNDS=$(FROZEN_ROUNDS) \
	    LINKCTL_MINUTES=$(FROZEN_MINUTES); test -f $(LINKCTL_REPAIR)/final.odb && test -f $(LINKCTL_REPAIR)/report.json)
	$(call release_step,reroute+replay,$(RELEASE_MAKE) -k -j2 reroute-linkctl replay-linkctl; \
	    test -f $(LINKCTL_REROUTE)/final.odb && test -f $(LINKCTL_REPLAY)/report.json)
	$(call release_step,judges,$(RELEASE_MAKE) -j$(RELEASE_JUDGE_JOBS) judge-linkctl-reroute judge-linkctl-repair \
	    judge-linkctl-replay,keep)
	$(call release_step,drc,$(RELEASE_MAKE) -j2 drc-linkctl > $(RELEASE)/drc.txt 2>&1; s=$$?; tail -20 $(RELEASE)/drc.txt; \
	    (exit $$s),keep)
	$(call release_step,bars,$(RELEASE_MAKE) bars-linkctl > $(RELEASE)/bars.txt 2>&1; s=$$?; cat $(RELEASE)/bars.txt; \
	    (exit $$s),keep)
	$(call release_step,pictures,failed=0; for run in start:$(LINKCTL_START)/6_final.odb repair:$(LINKCTL_REPAIR)/final.odb; do \
	    ODB=$${run#*:} PNG=$(RELEASE)/placement_$${run%%:*}.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit runs/linkctl-start/placement_image.tcl > $(RELEASE)/picture_$${run%%:*}.log 2>&1 \
	    || failed=1; done; (exit $$failed),keep)
	@echo "frozen: step times in $(RELEASE)/times.tsv"; column -t $(RELEASE)/times.tsv; \
	  awk -F'\t' 'NR > 1 && $$4 != 0 { bad++ } END { exit bad > 0 }' $(RELEASE)/times.tsv

frozen-aead: RELEASE := $(FROZEN_RUNS)/aead
frozen-aead:
	$(call frozen_links,aead,aead,baseline/aead)
	$(call release_step,repair,$(RELEASE_MAKE) repair-aead AEAD_ROUNDS=$(FROZEN_ROUNDS) AEAD_MINUTES=$(FROZEN_MINUTES); \
	    test -f $(aead_REPAIR)/final.odb && test -f $(aead_REPAIR)/report.json)
	$(call release_step,reroute+replay,$(RELEASE_MAKE) -k -j2 reroute-aead replay-aead; \
	    test -f $(aead_REROUTE)/final.odb && test -f $(aead_REPLAY)/report.json)
	$(call release_step,judges,$(RELEASE_MAKE) -j$(RELEASE_JUDGE_JOBS) judge-aead-reroute judge-aead-repair \
	    judge-aead-replay,keep)
	$(call release_step,drc,$(RELEASE_MAKE) drc-aead > $(RELEASE)/drc.txt 2>&1; s=$$?; tail -20 $(RELEASE)/drc.txt; \
	    (exit $$s),keep)
	$(call release_step,bars,$(RELEASE_MAKE) bars-aead > $(RELEASE)/bars.txt 2>&1; s=$$?; cat $(RELEASE)/bars.txt; \
	    (exit $$s),keep)
	$(call release_step,pictures,$(RELEASE_MAKE) pictures-aead aead_PICTURES=$(RELEASE),keep)
	@echo "frozen: step times in $(RELEASE)/times.tsv"; column -t $(RELEASE)/times.tsv; \
	  awk -F'\t' 'NR > 1 && $$4 != 0 { bad++ } END { exit bad > 0 }' $(RELEASE)/times.tsv
