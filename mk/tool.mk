# abutfix development runs

TOOL_BUILD := build/tool
TOOL_CORES ?= 6
TOOL_GCD := $(TOOL_BUILD)/gcd
TOOL_GCD_RESULTS := $(TOOL_GCD)/results/asap7/gcd/base
TOOL_DB ?= $(TOOL_GCD_RESULTS)/6_final.odb
TOOL_CONFIG ?= $(TOOL_BUILD)/gcd.cfg
TOOL_RUN ?= $(TOOL_BUILD)/run
TOOL_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t
TOOL_LIBS_SS := $(TOOL_LIB)_AO_RVT_SS_nldm_211120.lib.gz $(TOOL_LIB)_INVBUF_RVT_SS_nldm_220122.lib.gz \
                $(TOOL_LIB)_OA_RVT_SS_nldm_211120.lib.gz $(TOOL_LIB)_SEQ_RVT_SS_nldm_220123.lib \
                $(TOOL_LIB)_SIMPLE_RVT_SS_nldm_211120.lib.gz
TOOL_LIBS_FF := $(TOOL_LIB)_AO_RVT_FF_nldm_211120.lib.gz $(TOOL_LIB)_INVBUF_RVT_FF_nldm_220122.lib.gz \
                $(TOOL_LIB)_OA_RVT_FF_nldm_211120.lib.gz $(TOOL_LIB)_SEQ_RVT_FF_nldm_220123.lib \
                $(TOOL_LIB)_SIMPLE_RVT_FF_nldm_211120.lib.gz

.PHONY: tool-help tool-gcd tool-check tool-repair tool-replay tool-reroute tool-bad-input

tool-help:
	@echo "make tool-gcd        stock gcd through the flow on ASAP7, the development database"
	@echo "make tool-check      abutfix check on TOOL_DB with TOOL_CONFIG"
	@echo "make tool-repair     abutfix repair, then replay and reroute of its change list"
	@echo "make tool-bad-input  every bad input must stop abutfix with status 2 and write nothing"

# Development database
$(TOOL_GCD_RESULTS)/6_final.odb:
	mkdir -p $(TOOL_GCD)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	    WORK_HOME=$(abspath $(TOOL_GCD)) NUM_CORES=$(TOOL_CORES) SKIP_REPORT_METRICS=1

tool-gcd: $(TOOL_GCD_RESULTS)/6_final.odb

# Configuration of the development database
$(TOOL_BUILD)/gcd.cfg: mk/tool.mk
	mkdir -p $(TOOL_BUILD)
	@{ echo "# gcd on ASAP7, written by mk/tool.mk"; \
	   echo "kit asap7"; \
	   echo "tech_lef \$$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"; \
	   echo "lef \$$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"; \
	   echo "cell_gds \$$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds"; \
	   echo "layer_tech \$$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"; \
	   echo "deck deck/asap7_abutment.drc"; \
	   echo "table tables/asap7.pairs"; \
	   echo "corner slow slow $(TOOL_LIBS_SS)"; \
	   echo "corner fast fast $(TOOL_LIBS_FF)"; \
	   echo "rc_setup \$$FLOW_HOME/platforms/asap7/setRC.tcl"; \
	   echo "rcx_rules \$$FLOW_HOME/platforms/asap7/rcx_patterns.rules"; \
	   echo "mode func $(TOOL_GCD_RESULTS)/6_final.sdc"; \
	   echo "fill_masters DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R"; \
	   echo "guard_band_ns 0.02"; \
	   echo "min_layer M2"; \
	   echo "max_layer M7"; \
	   echo "threads $(TOOL_CORES)"; \
	 } > $@

tool-check: $(TOOL_DB) $(TOOL_CONFIG)
	rm -rf $(TOOL_RUN)/check
	bin/abutfix check -config $(TOOL_CONFIG) -db $(TOOL_DB) -out $(TOOL_RUN)/check

tool-repair: $(TOOL_DB) $(TOOL_CONFIG)
	rm -rf $(TOOL_RUN)/repair $(TOOL_RUN)/replay $(TOOL_RUN)/reroute
	bin/abutfix repair -config $(TOOL_CONFIG) -db $(TOOL_DB) -out $(TOOL_RUN)/repair
	bin/abutfix replay -config $(TOOL_CONFIG) -db $(TOOL_DB) -changes $(TOOL_RUN)/repair/changes.tsv \
	    -out $(TOOL_RUN)/replay
	for run in repair replay; do \
	    sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(TOOL_RUN)/$$run/final.def | sort > $(TOOL_RUN)/$$run.components; done
	cmp $(TOOL_RUN)/repair.components $(TOOL_RUN)/replay.components
	@echo "replay placed every instance and fill as the repair did"
	bin/abutfix reroute -config $(TOOL_CONFIG) -db $(TOOL_DB) -changes $(TOOL_RUN)/repair/changes.tsv \
	    -out $(TOOL_RUN)/reroute

# Bad inputs, each written from the development database
TOOL_BAD := $(TOOL_BUILD)/bad

tool-bad-input: $(TOOL_DB) $(TOOL_CONFIG)
	rm -rf $(TOOL_BAD)
	mkdir -p $(TOOL_BAD)
	echo 'read_db $(TOOL_DB); set b [ord::get_db_block]; set i [lindex [$$b getInsts] 40]; $$i setOrient R90; write_db $(TOOL_BAD)/rotated.odb' > $(TOOL_BAD)/rotated.tcl
	echo 'read_db $(TOOL_DB); set b [ord::get_db_block]; set i [lindex [$$b getInsts] 40]; $$i setPlacementStatus UNPLACED; write_db $(TOOL_BAD)/unplaced.odb' > $(TOOL_BAD)/unplaced.tcl
	echo 'read_db $(TOOL_DB); set b [ord::get_db_block]; set i [lindex [$$b getInsts] 40]; set j [lindex [$$b getInsts] 41]; $$j setLocation {*}[$$i getLocation]; write_db $(TOOL_BAD)/overlap.odb' > $(TOOL_BAD)/overlap.tcl
	echo 'read_db $(TOOL_DB); foreach n [[ord::get_db_block] getNets] { if {![$$n isSpecial] && [$$n getWire] ne "NULL"} { odb::dbWire_destroy [$$n getWire] } }; write_db $(TOOL_BAD)/unrouted.odb' > $(TOOL_BAD)/unrouted.tcl
	for case in rotated unplaced overlap unrouted; do openroad -no_init -no_splash -exit $(TOOL_BAD)/$$case.tcl > $(TOOL_BAD)/$$case.log 2>&1 || exit 1; done
	grep -v '^mode ' $(TOOL_CONFIG) > $(TOOL_BAD)/no_mode.cfg
	grep -v '^corner fast' $(TOOL_CONFIG) > $(TOOL_BAD)/no_fast.cfg
	sed 's|^mode func .*|mode func $(TOOL_BAD)/missing.sdc|' $(TOOL_CONFIG) > $(TOOL_BAD)/missing_sdc.cfg
	table=$$(sed -n 's/^table //p' $(TOOL_CONFIG)); \
	sed 's/^kit\tasap7/kit\tihp-sg13g2/' $$table > $(TOOL_BAD)/other_kit.pairs; \
	sed 's/^site_width_um\t.*/site_width_um\t0.480/' $$table > $(TOOL_BAD)/other_site.pairs; \
	sed 's/^deck\t[0-9a-f]*/deck\t0000000000000000000000000000000000000000000000000000000000000000/' $$table > $(TOOL_BAD)/other_deck.pairs; \
	sed 's/^edge\t\([^\t]*\)\tN\t/edge\t\1\tNX\t/' $$table > $(TOOL_BAD)/garbled.pairs
	for case in other_kit other_site other_deck garbled; do \
	    sed "s|^table .*|table $(TOOL_BAD)/$$case.pairs|" $(TOOL_CONFIG) > $(TOOL_BAD)/$$case.cfg; done
	printf '# abutfix change list\nstart_db\t%064d\ntable\t%064d\ndeck\t%064d\ndbu_per_um\t1000\n' 0 0 0 > $(TOOL_BAD)/other_start.tsv
	echo 'read_db $(TOOL_DB); foreach i [[ord::get_db_block] getInsts] { if {[[$$i getMaster] getType] eq "CORE" && [$$i getPlacementStatus] eq "PLACED"} break }; lassign [$$i getLocation] x y; puts "move\t[$$i getName]\t[[$$i getMaster] getName]\tN\t[expr {$$x + 54}]\t$$y\tFN\t$$x\t$$y"' > $(TOOL_BAD)/other_place.tcl
	{ printf '# abutfix change list\nstart_db\t%s\ntable\t%064d\ndeck\t%064d\ndbu_per_um\t1000\n' $$(sha256sum $(TOOL_DB) | cut -d' ' -f1) 0 0; \
	  openroad -no_init -no_splash -exit $(TOOL_BAD)/other_place.tcl | grep '^move'; } > $(TOOL_BAD)/other_place.tsv
	@pass=0; fail=0; \
	run() { name=$$1; shift; rm -rf $(TOOL_BAD)/out_$$name; \
	    bin/abutfix "$$@" -out $(TOOL_BAD)/out_$$name > $(TOOL_BAD)/$$name.out 2>&1; status=$$?; \
	    line=$$(grep -m1 '^abutfix: error:' $(TOOL_BAD)/$$name.out); \
	    if [ $$status -eq 2 ] && [ -n "$$line" ] && [ ! -e $(TOOL_BAD)/out_$$name ] && [ ! -e $(TOOL_BAD)/.out_$$name.staging ]; then \
	        echo "PASS $$name: $$line"; pass=$$((pass + 1)); \
	    else echo "FAIL $$name: status $$status, '$$line'"; fail=$$((fail + 1)); fi; }; \
	run rotated repair -config $(TOOL_CONFIG) -db $(TOOL_BAD)/rotated.odb; \
	run unplaced repair -config $(TOOL_CONFIG) -db $(TOOL_BAD)/unplaced.odb; \
	run overlap repair -config $(TOOL_CONFIG) -db $(TOOL_BAD)/overlap.odb; \
	run unrouted repair -config $(TOOL_CONFIG) -db $(TOOL_BAD)/unrouted.odb; \
	run no_mode repair -config $(TOOL_BAD)/no_mode.cfg -db $(TOOL_DB); \
	run no_fast repair -config $(TOOL_BAD)/no_fast.cfg -db $(TOOL_DB); \
	run missing_sdc repair -config $(TOOL_BAD)/missing_sdc.cfg -db $(TOOL_DB); \
	run other_kit repair -config $(TOOL_BAD)/other_kit.cfg -db $(TOOL_DB); \
	run other_site repair -config $(TOOL_BAD)/other_site.cfg -db $(TOOL_DB); \
	run other_deck repair -config $(TOOL_BAD)/other_deck.cfg -db $(TOOL_DB); \
	run garbled repair -config $(TOOL_BAD)/garbled.cfg -db $(TOOL_DB); \
	run other_start replay -config $(TOOL_CONFIG) -db $(TOOL_DB) -changes $(TOOL_BAD)/other_start.tsv; \
	run other_place replay -config $(TOOL_CONFIG) -db $(TOOL_DB) -changes $(TOOL_BAD)/other_place.tsv; \
	echo "bad inputs: $$pass stopped as they must, $$fail did not"; \
	[ $$fail -eq 0 ]
