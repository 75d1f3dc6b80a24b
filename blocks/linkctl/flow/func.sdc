# Link controller constraints

# Times are in ps and loads in fF, as in the ASAP7 libraries.
# loopback.sdc sets linkctl_mode to loopback and sources this file. The flow sets LINKCTL_MODE to flow, which leaves
# the loopback select free so that repair sees the receive side on both of its clocks.
if {![info exists ::linkctl_mode]} {
    set ::linkctl_mode [expr {[info exists ::env(LINKCTL_MODE)] ? $::env(LINKCTL_MODE) : "func"}]
}
set mode $::linkctl_mode
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Periods
set core_period 900
set tx_period 900
set rx_period 900

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tx_clk -period $tx_period [get_ports tx_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

# Receive clock mux
# Synthesis maps the mux to gates of its own choosing, so its output is found as the first pin after rx_clk that
# tx_clk reaches too.
set mux_out ""
set loads [get_pins -of_objects [get_nets rx_clk] -filter "direction == input"]
while {$mux_out eq "" && [llength $loads]} {
    set next_loads {}
    foreach output [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"] {
        if {"tx_clk" in [lmap start [get_fanin -to $output -startpoints_only -flat] { get_full_name $start }]} {
            set mux_out $output
            break
        }
        lappend next_loads {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    }
    set loads $next_loads
}
if {$mux_out eq ""} { error "no clock mux joins rx_clk and tx_clk" }
switch $mode {
    func {
        # Functional mode: the receive side runs on rx_clk, so the loopback select is held low.
        set_case_analysis 0 [get_ports loopback]
        set rx_side [get_clocks rx_clk]
        set rx_apart [get_clocks rx_clk]
        set rx_side_period $rx_period
    }
    loopback {
        # Loopback mode: the receive side runs on tx_clk through the mux, so the loopback select is held high.
        set_case_analysis 1 [get_ports loopback]
        # Give the mux output a clock of its own, so that the transmit registers keep their own mean arrival.
        create_generated_clock -name rx_loop_clk -source [get_ports tx_clk] -master_clock tx_clk -combinational $mux_out
        set rx_side [get_clocks rx_loop_clk]
        set rx_apart {}
        set rx_side_period $tx_period
    }
    flow {
        set rx_side_period [expr {min($rx_period, $tx_period)}]
        if {$tree_built} {
            # Merged mode for repair: one generated clock for each mux input. They are created only once the tree is
            # built, because two clocks on one pin stop the tree builder (CTS-0114).
            create_generated_clock -name rx_side_rx -source [get_ports rx_clk] -master_clock rx_clk -combinational $mux_out
            create_generated_clock -name rx_side_tx -source [get_ports tx_clk] -master_clock tx_clk -combinational -add $mux_out
            # The mux passes exactly one of its clocks at a time.
            set_clock_groups -logically_exclusive -group [get_clocks rx_side_rx] -group [get_clocks rx_side_tx]
            set rx_side [get_clocks {rx_side_rx rx_side_tx}]
            set rx_apart [get_clocks rx_side_rx]
        } else {
            set rx_side [get_clocks {rx_clk tx_clk}]
            set rx_apart [get_clocks rx_clk]
        }
    }
    default { error "linkctl_mode is func, loopback or flow, not $mode" }
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays get a 10% derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# Core ports
set core_inputs [get_ports {tx_valid tx_data* rx_ready}]
set core_outputs [get_ports {tx_ready rx_valid rx_data* link_up}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay {*}$core_edge -min [expr {0.02 * $core_period}] $core_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Transmit lanes
set tx_outputs [get_ports {lane_tx_data* lane_tx_control*}]
set tx_edge [at_mean_arrival tx_clk]
set_output_delay {*}$tx_edge -max [expr {0.40 * $tx_period}] $tx_outputs
set_output_delay {*}$tx_edge -min 0 $tx_outputs

# Receive lanes
set rx_inputs [get_ports {lane_rx_data* lane_rx_control*}]
set rx_edge [at_mean_arrival [expr {$mode eq "flow" && $tree_built ? "rx_side_rx" : "rx_clk"}]]
set_input_delay {*}$rx_edge -max [expr {0.40 * $rx_period}] $rx_inputs
set_input_delay {*}$rx_edge -min [expr {0.02 * $rx_period}] $rx_inputs

# Resets
# Each reset asserts asynchronously and is released through its domain's synchronizer.
set resets [get_ports {core_rst_n tx_rst_n rx_rst_n}]
set_max_delay [expr {min($core_period, $tx_period, $rx_period)}] -from $resets
set_false_path -hold -from $resets

# Loopback select
if {$mode eq "flow"} {
    # The select changes only while the receive side is in reset. Case analysis holds it in the other modes.
    set_max_delay [expr {min($tx_period, $rx_period)}] -from [get_ports loopback]
    set_false_path -hold -from [get_ports loopback]
}

# Clock crossings
# Every crossing passes a two-stage synchronizer or a Gray-coded FIFO pointer. Its delay is bounded to the faster
# period, and its hold check is dropped.
set core_tx [expr {min($core_period, $tx_period)}]
set_max_delay $core_tx -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_max_delay $core_tx -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks core_clk]
set core_rx [expr {min($core_period, $rx_side_period)}]
set_max_delay $core_rx -ignore_clock_latency -from [get_clocks core_clk] -to $rx_side
set_max_delay $core_rx -ignore_clock_latency -from $rx_side -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to $rx_side
set_false_path -hold -from $rx_side -to [get_clocks core_clk]
if {[llength $rx_apart]} {
    set tx_rx [expr {min($tx_period, $rx_period)}]
    set_max_delay $tx_rx -ignore_clock_latency -from [get_clocks tx_clk] -to $rx_apart
    set_max_delay $tx_rx -ignore_clock_latency -from $rx_apart -to [get_clocks tx_clk]
    set_false_path -hold -from [get_clocks tx_clk] -to $rx_apart
    set_false_path -hold -from $rx_apart -to [get_clocks tx_clk]
}
