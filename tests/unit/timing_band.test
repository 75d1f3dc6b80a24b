# Guard band counted from each scene's worst slack at the start

source [file join [file dirname [info script]] harness.tcl]
tool_source abutfix config table markers solve timing repair

# Guard band with the reroute spread, in ns
set guard_band_ns 0.020
set reroute_spread_ns 0.005
set band [expr {$guard_band_ns + $reroute_spread_ns}]

proc summary {setup hold} {
    return [dict create setup_wns_ns $setup setup_tns_ns [expr {min($setup, 0.0)}] \
                hold_wns_ns $hold hold_tns_ns [expr {min($hold, 0.0)}] derate_from_sdc 0]
}

# Scene timing in the shape that collect returns, from each scene's summary and cell slacks
proc scene_timing {summaries scene_cells {sinks {}}} {
    set cells [dict create]
    dict for {scene slacks} $scene_cells {
        dict for {inst pair} $slacks {
            lassign $pair setup hold
            if {[dict exists $cells $inst]} {
                lassign [dict get $cells $inst] old_setup old_hold
                set setup [expr {min($setup, $old_setup)}]
                set hold [expr {min($hold, $old_hold)}]
            }
            dict set cells $inst [list $setup $hold]
        }
    }
    set clock_nets [dict create]
    foreach net [dict keys $sinks] {
        dict set clock_nets $net 1
    }
    return [dict create scenes $summaries cells $cells scene_cells $scene_cells clock_nets $clock_nets sinks $sinks]
}

# Start with 150 ps of setup slack at its slow corner, as {setup hold} in ns for each cell
proc start_timing {} {
    set summaries [dict create func/slow [summary 0.150 0.040] func/fast [summary 0.420 0.030]]
    set slow {
        worst_path {0.150 0.300}
        near_path  {0.158 0.250}
        spare      {0.190 0.200}
        split      {0.400 0.200}
        hold_worst {0.500 0.040}
        hold_near  {0.500 0.200}
        reg_path   {0.160 0.200}
        reg_peer   {0.450 0.200}
        reg_far    {0.450 0.200}
    }
    set fast {
        worst_path {0.420 0.300}
        near_path  {0.500 0.250}
        spare      {0.520 0.200}
        split      {0.430 0.200}
        hold_worst {0.600 0.030}
        hold_near  {0.600 0.040}
        reg_path   {0.520 0.200}
        reg_peer   {0.600 0.200}
        reg_far    {0.600 0.200}
    }
    set sinks {leaf_a {reg_path reg_peer} leaf_b {reg_far}}
    return [scene_timing $summaries [dict create func/slow $slow func/fast $fast] $sinks]
}

# Penalties of the tool, behind a name that the broken inputs can wrap
proc penalties {timing guard {reference {}}} {
    return [abutfix::timing::penalties $timing $guard $reference]
}

# Cost of a cell's moves in the window solve, from the solver's weights
proc cost {penalties inst} {
    set weights $abutfix::repair::weights
    set penalty [abutfix::repair::dict_value $penalties $inst 0.0]
    return [expr {[dict get $weights timing] * $penalty + ($penalty > 0 ? [dict get $weights timing_step] : 0.0)}]
}

proc check_cost {penalties inst expected} {
    set actual [cost $penalties $inst]
    progress "$inst: cost [format %.2f $actual] in the window solve, [format %.2f $expected] expected"
    check {abs($actual - $expected) < 0.01} "cost of $inst ([format %.3f $actual]) is [format %.2f $expected]"
}

# A cell of the worst path is penalised though its slack is far above the band counted from zero
test band_from_worst_slack {
    set start [start_timing]
    set penalties [penalties $start $::band $start]
    check {[lindex [dict get $start cells near_path] 0] > 6 * $::band} \
        "near_path has slack far above the band counted from zero"

    # Check the step of 10 and 1 for each ps below the band
    check_cost $penalties worst_path [expr {10 + 25}]
    check_cost $penalties near_path [expr {10 + 25 - 8}]
    check_cost $penalties spare 0.0
} -broken {
    # Count the band from zero
    wrap penalties {timing guard {reference {}}} {
        @ORIGINAL@ $timing $guard
    }
}

# The margin is the least over the scenes
test least_margin_over_scenes {
    set start [start_timing]
    set penalties [penalties $start $::band $start]
    lassign [dict get $start scene_cells func/slow split] slow_setup
    lassign [dict get $start scene_cells func/fast split] fast_setup
    progress "split: setup slack $slow_setup ns at func/slow, $fast_setup ns at func/fast"
    check_cost $penalties split [expr {10 + 25 - 10}]
} -broken {
    # Read only the first scene
    wrap penalties {timing guard {reference {}}} {
        set scene_cells [dict get $timing scene_cells]
        set first [lindex [dict keys $scene_cells] 0]
        dict set timing scene_cells [dict create $first [dict get $scene_cells $first]]
        @ORIGINAL@ $timing $guard $reference
    }
}

# A failing start counts the band from zero
test failing_start_counts_from_zero {
    set summaries [dict create func/slow [summary -0.030 0.040] func/fast [summary 0.420 0.030]]
    set slow {
        failing_path {-0.030 0.300}
        near_zero    {0.010 0.300}
        clear        {0.040 0.300}
    }
    set fast {
        failing_path {0.420 0.300}
        near_zero    {0.500 0.300}
        clear        {0.500 0.300}
    }
    set start [scene_timing $summaries [dict create func/slow $slow func/fast $fast]]
    set penalties [penalties $start $::band $start]
    check_cost $penalties failing_path [expr {10 + 25 + 30}]
    check_cost $penalties near_zero [expr {10 + 25 - 10}]
    check_cost $penalties clear 0.0
} -broken {
    # Count the band from the negative worst slack
    wrap penalties {timing guard {reference {}}} {
        dict for {scene summary} [dict get $reference scenes] {
            set worst [dict get $summary setup_wns_ns]
            if {$worst >= 0 || ![dict exists $timing scene_cells $scene]} {
                continue
            }
            dict for {inst slacks} [dict get $timing scene_cells $scene] {
                lassign $slacks setup hold
                dict set timing scene_cells $scene $inst [list [expr {$setup - $worst}] $hold]
            }
        }
        @ORIGINAL@ $timing $guard $reference
    }
}

# Hold is counted from each scene's worst hold slack
test hold_band_from_worst_slack {
    set start [start_timing]
    set penalties [penalties $start $::band $start]
    check {[lindex [dict get $start cells hold_near] 1] > $::band} "hold_near has hold slack above the band from zero"
    check_cost $penalties hold_worst [expr {10 + 25}]
    check_cost $penalties hold_near [expr {10 + 25 - 10}]
} -broken {
    # Count the hold band from zero
    wrap penalties {timing guard {reference {}}} {
        dict for {scene summary} [dict get $reference scenes] {
            set worst [expr {max([dict get $summary hold_wns_ns], 0.0)}]
            dict for {inst slacks} [dict get $timing scene_cells $scene] {
                lassign $slacks setup hold
                dict set timing scene_cells $scene $inst [list $setup [expr {$hold + $worst}]]
            }
        }
        @ORIGINAL@ $timing $guard $reference
    }
}

# A register on the clock leaf net of a penalised register is penalised too
test leaf_net_sinks_share_penalty {
    set start [start_timing]
    set penalties [penalties $start $::band $start]
    check_cost $penalties reg_path [expr {10 + 25 - 10}]
    set peer [cost $penalties reg_peer]
    progress "reg_peer: cost [format %.2f $peer] in the window solve, with no shortfall of its own"
    check {$peer >= [cost $penalties reg_path] - 0.01} "reg_peer on leaf_a carries the shortfall of reg_path"
    check_cost $penalties reg_far 0.0
} -broken {
    # Forget the sinks of the clock leaf nets
    wrap penalties {timing guard {reference {}}} {
        dict set timing sinks {}
        @ORIGINAL@ $timing $guard $reference
    }
}

# Later rounds count the band from the start's worst slack, with their own slacks
test round_counts_from_start {
    set start [start_timing]
    set summaries [dict create func/slow [summary 0.140 0.040] func/fast [summary 0.420 0.030]]
    set slow {
        lost_path  {0.140 0.300}
        near_start {0.170 0.300}
    }
    set fast {
        lost_path  {0.480 0.300}
        near_start {0.500 0.300}
    }
    set round [scene_timing $summaries [dict create func/slow $slow func/fast $fast]]
    set penalties [penalties $round $::band $start]
    check_cost $penalties lost_path [expr {10 + 25 + 10}]
    check_cost $penalties near_start [expr {10 + 25 - 20}]
} -broken {
    # Count from the round's own worst slack
    wrap penalties {timing guard {reference {}}} {
        @ORIGINAL@ $timing $guard $timing
    }
}

# A reference without one of the scenes is an error
test reference_lacks_scene {
    set start [start_timing]
    set reference $start
    dict unset reference scenes func/fast
    check_error {penalties $start $::band $reference} "*func/fast*" "penalties against a reference without func/fast"
} -broken {
    # Leave the scene in the reference
    wrap penalties {timing guard {reference {}}} {
        @ORIGINAL@ $timing $guard $timing
    }
}

harness::finish
