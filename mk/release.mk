# Release chain of the full-size link controller (outside CI)
#
# `make release-linkctl-full` runs, from an empty build/, the start through the stock flow, then the baseline, the
# start's judgement and the repair side by side, then the unedited reroute and the replay, then the judgements of each
# in fresh signoff processes, the bars, the placement pictures and the stock DRC by place. Each step's time and status
# go to build/release/times.tsv. A failed flow, baseline, repair, reroute or replay stops the chain; failed bars and
# DRC comparisons are findings, printed and counted in the status of the last step.

RELEASE := build/release
RELEASE_CORES ?= 12
# Three repair rounds, so that windows whose moves cost timing are taken back and solved again twice. A round runs
# only when the one before it took something back.
RELEASE_ROUNDS ?= 3
RELEASE_MINUTES ?= 120
# The full deck runs on the clips in bands of tile rows at once, beside the judges; a run that has not ended after
# this many minutes is stopped, and its bar line fails as missing
RELEASE_FULLDRC_BANDS ?= 8
RELEASE_FULLDRC_MINUTES ?= 60
# Judges side by side; five full-size link controller judges at once ran out of memory on 48 GB
RELEASE_JUDGE_JOBS ?= 2
RELEASE_MAKE = $(MAKE) --no-print-directory
# RELEASE_START=kept runs the chain on the start already in build/linkctl instead of running the flow: for a start
# whose flow inputs changed after it was built in ways that do not reach the layout (the design file's bench list).
# The step prints the start's stage hashes and the digest of its database into the times folder, and the run record
# must name the commit that built the start.
RELEASE_START ?= flow
release_kept_start = test -f $(LINKCTL_START)/6_final.odb && test -f build/linkctl/stage_hashes && { cat build/linkctl/stage_hashes; \
	    sha256sum $(LINKCTL_START)/6_final.odb; } | tee $(RELEASE)/kept_start.txt

.PHONY: release-linkctl-full

# Run one step: name, command. Appends the step's start, seconds and exit status to the times file.
define release_step
	@echo "release: ---- $(1) started at $$(date +%T)"; begin=$$(date +%s); \
	$(2); status=$$?; \
	printf '%s\t%s\t%d\t%d\n' '$(1)' "$$(date -d @$$begin +%FT%T)" $$(($$(date +%s) - begin)) $$status >> $(RELEASE)/times.tsv; \
	echo "release: ---- $(1) ended with status $$status after $$(($$(date +%s) - begin)) s"; \
	$(if $(3),true,exit $$status)
endef

release-linkctl-full:
	@mkdir -p $(RELEASE); printf 'step\tstarted\tseconds\tstatus\n' > $(RELEASE)/times.tsv; \
	  echo "release: commit $$(git rev-parse HEAD) $$(git status --porcelain | wc -l) changed files, started $$(date -u +%FT%TZ)" \
	  | tee $(RELEASE)/commit.txt
	$(call release_step,start,$(if $(filter kept,$(RELEASE_START)),$(release_kept_start),$(RELEASE_MAKE) linkctl-start \
	    LINKCTL_CORES=$(RELEASE_CORES)))
	$(call release_step,baseline+judge-start+repair,$(RELEASE_MAKE) -j3 baseline-linkctl judge-linkctl-start \
	    repair-linkctl BASELINE_CHECK_DRC=0 LINKCTL_ROUNDS=$(RELEASE_ROUNDS) LINKCTL_MINUTES=$(RELEASE_MINUTES); \
	    test -f $(LINKCTL_REPAIR)/final.odb && test -f $(LINKCTL_REPAIR)/report.json)
	$(call release_step,reroute+replay,$(RELEASE_MAKE) -k -j2 reroute-linkctl replay-linkctl; \
	    test -f $(LINKCTL_REROUTE)/final.odb && test -f $(LINKCTL_REPLAY)/report.json)
	@rm -f $(RELEASE)/fulldrc.status; echo "release: ---- fulldrc started at $$(date +%T), beside the judges"; \
	  (begin=$$(date +%s); timeout $(RELEASE_FULLDRC_MINUTES)m $(RELEASE_MAKE) fulldrc-linkctl \
	    FULLDRC_LINKCTL_BANDS=$(RELEASE_FULLDRC_BANDS) > $(RELEASE)/fulldrc.txt 2>&1; s=$$?; \
	    printf 'fulldrc\t%s\t%d\t%d\n' "$$(date -d @$$begin +%FT%T)" $$(($$(date +%s) - begin)) $$s > $(RELEASE)/fulldrc.status) \
	    < /dev/null > /dev/null 2>&1 &
	$(call release_step,judges,$(RELEASE_MAKE) -j$(RELEASE_JUDGE_JOBS) judge-linkctl-reroute judge-linkctl-repair \
	    judge-linkctl-baseline judge-linkctl-replay,keep)
	$(call release_step,drc,$(RELEASE_MAKE) -j2 drc-linkctl > $(RELEASE)/drc.txt 2>&1; s=$$?; tail -20 $(RELEASE)/drc.txt; \
	    (exit $$s),keep)
	@while [ ! -f $(RELEASE)/fulldrc.status ]; do sleep 30; done; cat $(RELEASE)/fulldrc.status >> $(RELEASE)/times.tsv; \
	  tail -20 $(RELEASE)/fulldrc.txt; echo "release: ---- fulldrc ended: $$(cut -f3,4 $(RELEASE)/fulldrc.status | \
	  awk '{ print "status " $$2 " after " $$1 " s" }')"
	$(call release_step,bars,$(RELEASE_MAKE) bars-linkctl > $(RELEASE)/bars.txt 2>&1; s=$$?; cat $(RELEASE)/bars.txt; \
	    (exit $$s),keep)
	$(call release_step,pictures,failed=0; for run in start:$(LINKCTL_START)/6_final.odb repair:$(LINKCTL_REPAIR)/final.odb \
	    baseline:$(LINKCTL_BASELINE)/6_final.odb; do \
	    ODB=$${run#*:} PNG=$(RELEASE)/placement_$${run%%:*}.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit runs/linkctl-start/placement_image.tcl > $(RELEASE)/picture_$${run%%:*}.log 2>&1 \
	    || failed=1; done; (exit $$failed),keep)
	@echo "release: step times in $(RELEASE)/times.tsv"; column -t $(RELEASE)/times.tsv; \
	  awk -F'\t' 'NR > 1 && $$4 != 0 { bad++ } END { exit bad > 0 }' $(RELEASE)/times.tsv
