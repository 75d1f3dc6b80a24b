# Link controller RTL: smoke testbench

LINKCTL_RTL := $(addprefix blocks/linkctl/rtl/,linkctl_pkg.sv linkctl_sync.sv linkctl_reset_sync.sv \
  linkctl_clock_mux.sv linkctl_async_fifo.sv linkctl_queue.sv linkctl_reset_control.sv \
  linkctl_transmit.sv linkctl_receive.sv linkctl.sv linkctl_ci.sv)
LINKCTL_BENCH := blocks/linkctl/tb/fakeram7_256x32.sv blocks/linkctl/tb/linkctl_tb.sv
LINKCTL_SMOKE_DIR := build/rtl/smoke
LINKCTL_CLOCKS := +tx_ns=1.0 +rx_ns=1.0 +period_ns=0.7
LINKCTL_TESTS := loopback errors resets_loopback resets_functional flow_control
VERILATOR_BENCH_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module linkctl_tb -DLINKCTL_PROBES

# Reset pins in mid-traffic, at the same clocks
LINKCTL_PIN_TESTS := reset_ports_loopback reset_ports_functional
# A header damaged on some lanes, at the same clocks. Only lanes that can disagree show it, so the one-lane
# configuration leaves header_nak out.
LINKCTL_LANE_TESTS_full := header_nak
LINKCTL_LANE_TESTS_ci :=
# A message partly moved at a reset pin, and a core side that sees the ports 0.3 ns before its edge while a pin
# falls inside that time, with the core clock slower than the transmit clock
LINKCTL_MOVE_TESTS := partial_move_loopback partial_move_functional reset_view_loopback reset_view_functional
LINKCTL_MOVE_CLOCKS := +tx_ns=0.9 +rx_ns=0.9 +period_ns=1.0

.PHONY: linkctl-smoke linkctl-smoke-full linkctl-smoke-ci linkctl-lint
linkctl-smoke: linkctl-smoke-full linkctl-smoke-ci

test: linkctl-smoke

$(LINKCTL_SMOKE_DIR)/full/Vlinkctl_tb: $(LINKCTL_RTL) $(LINKCTL_BENCH)
	@echo "linkctl-smoke: building the full configuration bench"; mkdir -p $(@D)
	verilator $(VERILATOR_BENCH_FLAGS) --Mdir $(@D) $(LINKCTL_RTL) $(LINKCTL_BENCH) > $(@D).build.log 2>&1 \
	  || { tail -20 $(@D).build.log; exit 1; }

$(LINKCTL_SMOKE_DIR)/ci/Vlinkctl_tb: $(LINKCTL_RTL) $(LINKCTL_BENCH)
	@echo "linkctl-smoke: building the reduced configuration bench"; mkdir -p $(@D)
	verilator $(VERILATOR_BENCH_FLAGS) -DLINKCTL_CI --Mdir $(@D) $(LINKCTL_RTL) $(LINKCTL_BENCH) > $(@D).build.log 2>&1 \
	  || { tail -20 $(@D).build.log; exit 1; }

# Run one test of a configuration with its clocks, print its progress and note a failure unless its last line
# (Verilator's own aside) is BENCH PASS
linkctl_run = echo "linkctl-smoke: $(1) $(2)"; \
  timeout 60 $(LINKCTL_SMOKE_DIR)/$(1)/Vlinkctl_tb +test=$(2) $(3) 2>&1 | tee $(LINKCTL_SMOKE_DIR)/$(1)_$(2).log | sed 's/^/  /'; \
  grep -v '^- ' $(LINKCTL_SMOKE_DIR)/$(1)_$(2).log | tail -n 1 | grep -qx "BENCH PASS" || { echo "linkctl-smoke: $(1) $(2) FAILED"; status=1; };

# Run every test and fail unless each passed
linkctl-smoke-full linkctl-smoke-ci: linkctl-smoke-%: $(LINKCTL_SMOKE_DIR)/%/Vlinkctl_tb
	@status=0; \
	$(foreach test,$(LINKCTL_TESTS) $(LINKCTL_PIN_TESTS) $(LINKCTL_LANE_TESTS_$*),$(call linkctl_run,$*,$(test),$(LINKCTL_CLOCKS))) \
	$(foreach test,$(LINKCTL_MOVE_TESTS),$(call linkctl_run,$*,$(test),$(LINKCTL_MOVE_CLOCKS))) \
	exit $$status

linkctl-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module linkctl \
	  $(LINKCTL_RTL) blocks/linkctl/tb/fakeram7_256x32.sv

# Plant each fault in a scratch copy of the RTL; the bench must fail on every one
LINKCTL_FAULTS := any_sequence ignore_rx_reset open_while_down ports_at_pin domains_at_edge no_take_back \
  header_unseen
fault_file_any_sequence := linkctl_receive.sv
fault_edit_any_sequence := s/word\[SEQ_BITS-1:0\] == expected;/1;/
fault_file_ignore_rx_reset := linkctl_reset_control.sv
fault_edit_ignore_rx_reset := s/assign pins_running = tx_running_n && rx_running_n;/assign pins_running = tx_running_n;/
fault_file_open_while_down := linkctl.sv
fault_edit_open_while_down := s/assign tx_ready = link_up && queue_ready;/assign tx_ready = queue_ready;/
fault_file_ports_at_pin := linkctl_reset_control.sv
fault_edit_ports_at_pin := s/assign link_up = link_live;/assign link_up = link_live \\&\\& pins_running;/
fault_file_domains_at_edge := linkctl_reset_control.sv
fault_edit_domains_at_edge := s/assign domain_enable = link_enable && pins_running;/assign domain_enable = link_enable;/
fault_file_no_take_back := linkctl_reset_control.sv
fault_edit_no_take_back := s/assign take_back = !pins_seen;/assign take_back = 1'b0;/
fault_file_header_unseen := linkctl_receive.sv
fault_edit_header_unseen := s/assign damaged_start = !in_frame && damaged_control;/assign damaged_start = 1'b0;/
# Each run of the full configuration, with the clocks of its group
LINKCTL_FAULT_RUNS := $(addsuffix @same,$(LINKCTL_TESTS) $(LINKCTL_PIN_TESTS) $(LINKCTL_LANE_TESTS_full)) \
  $(addsuffix @move,$(LINKCTL_MOVE_TESTS))

.PHONY: linkctl-smoke-faults $(addprefix linkctl-fault-,$(LINKCTL_FAULTS))
linkctl-smoke-faults: $(addprefix linkctl-fault-,$(LINKCTL_FAULTS))
	@echo "linkctl-smoke-faults: every fault caught"

$(addprefix linkctl-fault-,$(LINKCTL_FAULTS)): linkctl-fault-%:
	@dir=$(LINKCTL_SMOKE_DIR)/fault_$*; file=$(fault_file_$*); \
	rm -rf $$dir; mkdir -p $$dir/rtl; cp $(LINKCTL_RTL) $$dir/rtl/; \
	sed -i "$(fault_edit_$*)" $$dir/rtl/$$file; \
	! cmp -s blocks/linkctl/rtl/$$file $$dir/rtl/$$file || { echo "linkctl-smoke-faults: $* changed nothing"; exit 1; }; \
	echo "linkctl-smoke-faults: $* ($$file)"; \
	verilator $(VERILATOR_BENCH_FLAGS) --Mdir $$dir/obj $(addprefix $$dir/rtl/,$(notdir $(LINKCTL_RTL))) \
	  $(LINKCTL_BENCH) > $$dir/build.log 2>&1 || { tail $$dir/build.log; exit 1; }; \
	caught=0; for run in $(LINKCTL_FAULT_RUNS); do \
	  test=$${run%@*}; clocks="$(LINKCTL_CLOCKS)"; [ $${run#*@} = same ] || clocks="$(LINKCTL_MOVE_CLOCKS)"; \
	  timeout 60 $$dir/obj/Vlinkctl_tb +test=$$test $$clocks > $$dir/$$test.log 2>&1 || true; \
	  if grep -v '^- ' $$dir/$$test.log | tail -n 1 | grep -qx "BENCH PASS"; then echo "  $$test passed"; \
	  else echo "  $$test failed: $$(grep -m1 ERROR $$dir/$$test.log)"; caught=1; fi; \
	done; \
	[ $$caught = 1 ] || { echo "linkctl-smoke-faults: $* not caught"; exit 1; }
