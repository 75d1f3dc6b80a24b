# Timing penalty tests on the timing case

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]
tool_source abutfix config table markers solve timing repair

proc config_path {} {
    return [case timing_case.config]
}

proc read_config {path} {
    set here [pwd]
    cd $::harness::repo
    set code [catch {abutfix::config::read $path repair} result options]
    cd $here
    return -options $options $result
}

proc guard {config} {
    return [expr {[dict get $config guard_band_ns] + [dict get $config reroute_spread_ns]}]
}

# Build the timing case once, and reuse it while its builder stays the same
proc timing_case {} {
    if {[info exists ::case_db]} {
        return $::case_db
    }
    set builder [case timing_case.tcl]
    set key [string range [sha256 $builder] 0 15]
    set folder [scratch case $key]
    set db [file join $folder start.odb]
    if {![file exists $db]} {
        progress "building the timing case"
        set build $folder.build
        file delete -force $build
        file mkdir $build
        openroad_run $build/build.log $builder [list CASE_OUT $build]
        file delete -force $folder
        file rename $build $folder
    }
    progress "timing case in $folder"
    set ::case_db $db
    return $db
}

# Scene timing of the case as the repair times its start
proc start_timing {} {
    set path [config_path]
    if {[dict exists $::timing_runs $path]} {
        return [dict get $::timing_runs $path]
    }
    set abutfix::config [read_config $path]
    set work [scratch timing[dict size $::timing_runs]]
    file delete -force $work
    progress "timing the start at every scene"
    set timing [abutfix::timing::run $abutfix::config [timing_case] $work start]
    dict set ::timing_runs $path $timing
    return $timing
}
set timing_runs {}

# Pin slacks of the case from a session of its own, as {instance pin net setup hold}
# Each pin keeps its worst setup and hold slack over the scenes.
proc probe {} {
    set path [config_path]
    if {[dict exists $::probe_runs $path]} {
        return [dict get $::probe_runs $path]
    }
    set config [read_config $path]
    set pins [dict create]
    foreach scene [abutfix::config::scenes $config] {
        lassign $scene mode corner
        set out [scratch probe[dict size $::probe_runs].$mode.$corner.tsv]
        file delete $out
        set job [dict create db [timing_case] libs [dict get $config corner $corner libs] \
            sdcs [dict get $config mode $mode] rc_setup [dict get $config rc_setup] \
            rcx_rules [dict get $config rcx_rules] derate [dict get $config derate] out $out]
        openroad_run $out.log [case timing_probe.tcl] [list PROBE_ARGS $job]
        progress "probed $mode/$corner"
        foreach line [tsv_lines $out] {
            lassign $line inst pin net setup hold
            set key "$inst $pin"
            if {[dict exists $pins $key]} {
                lassign [dict get $pins $key] - - - old_setup old_hold
                set setup [worst $setup $old_setup]
                set hold [worst $hold $old_hold]
            }
            dict set pins $key [list $inst $pin $net $setup $hold]
        }
    }
    if {![dict size $pins]} {
        fail "the probe found no pin"
    }
    set result [dict values $pins]
    dict set ::probe_runs $path $result
    return $result
}
set probe_runs {}

proc worst {a b} {
    if {$a eq "-"} {
        return $b
    }
    if {$b eq "-"} {
        return $a
    }
    return [expr {min($a, $b)}]
}

# Worst setup and hold slack over PINS, as {setup hold} with - where none is timed
proc worst_of {pins} {
    set setup -
    set hold -
    foreach pin $pins {
        set setup [worst $setup [lindex $pin 3]]
        set hold [worst $hold [lindex $pin 4]]
    }
    return [list $setup $hold]
}

proc own_pins {pins inst} {
    return [lsearch -all -inline -exact -index 0 $pins $inst]
}

proc nets_of {pins inst} {
    return [lsort -unique [lmap pin [own_pins $pins $inst] {lindex $pin 2}]]
}

proc net_pins {pins nets} {
    return [lmap pin $pins {expr {[lindex $pin 2] in $nets ? $pin : [continue]}}]
}

# Slack of a cell in the words of the specification: the worst over every pin of the nets on its pins
proc cell_slack {pins inst} {
    return [worst_of [net_pins $pins [nets_of $pins $inst]]]
}

proc near {a b} {
    return [expr {$a ne "-" && $b ne "-" && abs($a - $b) < 0.00015}]
}

# Repair of the case, run once for every test below
proc repair {} {
    if {[info exists ::repair]} {
        return $::repair
    }
    set out [scratch repair]
    file delete -force $out
    set result [abutfix_run [scratch repair.log] repair -config [config_path] -db [timing_case] -out $out]
    set ::repair [dict merge $result [dict create out $out]]
    return $::repair
}

proc output {name} {
    set path [file join [dict get [repair] out] $name]
    if {![file exists $path]} {
        fail "the repair wrote no $name"
    }
    return $path
}

proc changes {} {
    return [tsv_lines [output changes.tsv]]
}

proc start_places {} {
    if {![info exists ::start_places]} {
        set ::start_places {}
        foreach line [lsearch -all -inline -index 0 [dump [timing_case]] inst] {
            dict set ::start_places [lindex $line 1] [lrange $line 2 5]
        }
    }
    return $::start_places
}

# The window of the shift test: side N at site 0 abuts free N, with four free sites to the right
proc shift_window {penalty_ns} {
    set side [dict create name side master OAI22xp5_ASAP7_75t_R width 6 site 0 orient N fixed 0 \
        penalty $penalty_ns pins {} denied {}]
    set free [dict create name free master NOR2x1_ASAP7_75t_R width 6 site 6 orient N fixed 0 \
        penalty 0.0 pins {} denied {}]
    return [dict create row_orient N lo 0 hi 16 left {} right {} site_dbu 54 cells [list $side $free] nets {}]
}

proc shift_solve {penalty_ns} {
    set table [abutfix::table::allow_fill [abutfix::table::read [case timing_shift.pairs]] \
        {{FILLER_ASAP7_75t_R 2} {FILLERxp5_ASAP7_75t_R 1}}]
    set options [dict create shift_sites 3 swaps 1 weights $abutfix::repair::weights]
    set result [abutfix::solve::window $table [shift_window $penalty_ns] $options]
    check_equal [dict get $result status] clean "status of the window with a side penalty of $penalty_ns ns"
    return [lsort -index 0 [dict get $result cells]]
}

# A cell that only loads the critical net takes the slack of that net's worst pin
test net_slack_reaches_side_load {
    set config [read_config [config_path]]
    set guard [guard $config]
    set pins [probe]
    set timing [start_timing]
    check {[dict exists $timing cells side]} "side has a slack in the scene sessions' output"
    lassign [dict get $timing cells side] setup hold
    lassign [cell_slack $pins side] net_setup net_hold
    progress "side: setup $setup ns and hold $hold ns from the tool, $net_setup ns and $net_hold ns over its nets"
    check {[near $setup $net_setup]} "setup slack of side ($setup ns) is the worst pin of its nets ($net_setup ns)"
    check {[near $hold $net_hold]} "hold slack of side ($hold ns) is the worst pin of its nets ($net_hold ns)"

    # Check the penalty in the window solve
    set penalty [abutfix::repair::dict_value [abutfix::timing::penalties $timing $guard] side 0.0]
    set cost [expr {$penalty * [dict get $abutfix::repair::weights timing]}]
    set shortfall [expr {1000.0 * ($guard - $net_setup)}]
    progress "side: penalty [format %.2f $cost] in the window solve for [format %.1f $shortfall] ps below the guard band"
    check {abs($cost - $shortfall) < 0.2} \
        "penalty of side ([format %.2f $cost]) is 1 for each of its [format %.1f $shortfall] ps below the guard band"

    # Check that the case tests what it should
    lassign [worst_of [own_pins $pins side]] own_setup own_hold
    progress "side: own pins setup $own_setup ns and hold $own_hold ns, guard band with spread $guard ns"
    check {$own_setup >= $guard && $own_hold >= $guard} "the own pins of side have slack to spare"
    check {"n1" in [nets_of $pins side]} "side loads the launch net n1"
    check {[lindex [worst_of [net_pins $pins n1]] 0] < $guard} "n1 has a pin below the guard band"
    check {$net_hold >= $guard} "the nets of side have hold slack to spare"
} -broken {
    # Give side the slack of its own pins only
    wrap start_timing {} {
        set timing [@ORIGINAL@]
        dict set timing cells side [worst_of [own_pins [probe] side]]
        return $timing
    }
}

# A cell two nets away from the critical path has no penalty
test far_cell_has_no_penalty {
    set config [read_config [config_path]]
    set guard [guard $config]
    set pins [probe]
    set timing [start_timing]
    set penalties [abutfix::timing::penalties $timing $guard]
    check {![dict exists $penalties free] || [dict get $penalties free] == 0} \
        "free has no penalty ([abutfix::repair::dict_value $penalties free 0.0])"
    check {[dict exists $timing cells free]} "free has a slack in the scene sessions' output"
    lassign [dict get $timing cells free] setup hold
    lassign [cell_slack $pins free] net_setup net_hold
    progress "free: setup $setup ns and hold $hold ns from the tool, $net_setup ns and $net_hold ns over its nets"
    check {[near $setup $net_setup] && [near $hold $net_hold]} "slacks of free are the worst pins of its nets"

    # Check that free shares a net with side, which loads the critical net
    check {"n3" in [nets_of $pins free] && "n3" in [nets_of $pins side]} "free and side share the net n3"
    check {$net_setup >= $guard && $net_hold >= $guard} "the nets of free have slack to spare"
} -broken {
    # Constrain out_b as tightly as out_a
    set sdc [broken_copy timing_case.sdc {"set_output_delay 0 " "set_output_delay 450 "}]
    redirect_case timing_case.config [broken_copy timing_case.config [list tests/cases/timing_case.sdc $sdc]]
}

# A weakpoint that a flip of side or a shift of free clears is cleared by free
test free_neighbour_moved {
    set table [abutfix::table::read [repo tables asap7.pairs]]
    set side OAI22xp5_ASAP7_75t_R
    set free NOR2x1_ASAP7_75t_R
    check {[flagged $table $side N $free N] && [flagged $table $side N $free FN]} "side N beside free is flagged in both flips"
    check {![flagged $table $side FN $free N]} "a flip of side clears the pair"

    set run [repair]
    check_equal [dict get $run status] 0 "exit status of the repair"
    set places [start_places]
    lassign [dict get $places side] - - side_x side_y
    set edge [expr {($side_x + 6 * 54) / 1000.0}]
    set markers [abutfix::markers::read [output markers_start.tsv]]
    check_equal [llength $markers] 1 "start markers"
    lassign [lindex $markers 0] rule x1 y1 x2 y2
    check {$x1 <= $edge && $edge <= $x2} "the start marker {[lindex $markers 0]} lies on the side|free boundary at $edge um"

    # Check the change list
    set moves [lsearch -all -inline -index 0 [changes] move]
    progress "moves: $moves"
    check {[lsearch -index 1 $moves side] < 0} "side, which loads the critical net, stays"
    check_equal [llength $moves] 1 "move lines"
    lassign [lindex $moves 0] - name master orient x y final_orient final_x final_y
    check_equal $name free "moved cell"
    check_equal $final_y $y "row of free"
    check {abs($final_x - $x) <= 3 * 54} "free moved by [expr {($final_x - $x) / 54}] sites, at most three"
    check_equal [llength [abutfix::markers::read [output markers_final.tsv]]] 0 "final markers"
    check_equal [llength [lrange [tsv_lines [output residuals.tsv]] 1 end]] 0 "residuals"
    set channel [open [output report.txt]]
    set report [read $channel]
    close $channel
    check {[regexp -line {^  residuals +none$} $report]} "report.txt says 'residuals none' for an empty residual list"
} -broken {
    # Move side instead
    wrap changes {} {
        set lines [@ORIGINAL@]
        set line {move side OAI22xp5_ASAP7_75t_R N 2700 2160 FN 2700 2160}
        return [lmap item $lines {expr {[lindex $item 0] eq "move" ? $line : $item}}]
    }
}

# A penalty of even one picosecond outweighs a three-site shift of a free neighbour
test penalty_outweighs_largest_shift {
    set placed [shift_solve 0.002]
    progress "side 2 ps below the guard band: $placed"
    check_equal $placed {{free 9 N} {side 0 N}} "cells with side 2 ps below the guard band"
    set placed [shift_solve 0.001]
    progress "side 1 ps below the guard band: $placed"
    check_equal $placed {{free 9 N} {side 0 N}} "cells with side 1 ps below the guard band"
} -broken {
    # Leave side without a penalty
    wrap shift_window {penalty_ns} {@ORIGINAL@ 0.0}
}

# Slacks by scene agree with the worst over the scenes, and each scene's least cell slack is its worst slack
test scene_slacks_by_scene {
    set timing [start_timing]
    set scenes [dict keys [dict get $timing scenes]]
    check_equal [lsort [dict keys [dict get $timing scene_cells]]] [lsort $scenes] "scenes with cell slacks"
    set least [dict create]
    set differ 0
    dict for {inst slacks} [dict get $timing cells] {
        set worst_setup 1e30
        set worst_hold 1e30
        foreach scene $scenes {
            check {[dict exists $timing scene_cells $scene $inst]} "$inst has slacks at $scene"
            lassign [dict get $timing scene_cells $scene $inst] setup hold
            set worst_setup [expr {min($worst_setup, $setup)}]
            set worst_hold [expr {min($worst_hold, $hold)}]
            foreach kind {setup hold} value [list $setup $hold] {
                if {![dict exists $least $scene $kind] || $value < [dict get $least $scene $kind]} {
                    dict set least $scene $kind $value
                }
            }
        }
        lassign $slacks setup hold
        check {[near $setup $worst_setup] && [near $hold $worst_hold]} \
            "slacks of $inst ($slacks) are the worst over the scenes ($worst_setup $worst_hold)"
        foreach scene $scenes {
            lassign [dict get $timing scene_cells $scene $inst] scene_setup scene_hold
            if {!([near $scene_setup $setup] && [near $scene_hold $hold])} {
                incr differ
            }
        }
    }
    progress "[dict size [dict get $timing cells]] cells at [llength $scenes] scenes,\
        $differ slacks of a cell at a scene differ from its worst"
    check {$differ > 0} "some cell has other slacks at some scene than its worst"

    # Check each scene's least cell slack against its worst slack
    foreach scene $scenes {
        set summary [dict get $timing scenes $scene]
        progress "$scene: least cell setup [dict get $least $scene setup] ns and hold [dict get $least $scene hold] ns,\
            worst slack [dict get $summary setup_wns_ns] ns and [dict get $summary hold_wns_ns] ns"
        foreach kind {setup hold} {
            check {[near [dict get $least $scene $kind] [dict get $summary ${kind}_wns_ns]]} \
                "least cell $kind slack at $scene is the scene's worst"
        }
    }
} -broken {
    # Give every scene the worst slacks over the scenes
    wrap start_timing {} {
        set timing [@ORIGINAL@]
        foreach scene [dict keys [dict get $timing scenes]] {
            dict set timing scene_cells $scene [dict get $timing cells]
        }
        return $timing
    }
}

harness::finish
