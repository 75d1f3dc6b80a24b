# Batch timing prediction and the judgement of routed rounds

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]
tool_source markers

set runs {}

# Build a case from its spec once, and reuse it while the spec and the builder stay the same
proc case_start {name} {
    set spec [case timing_predict_$name.spec]
    set builder [case timing_predict_case.tcl]
    set key [string range [exec sha256sum << "[read_file $spec][read_file $builder]"] 0 15]
    set folder [scratch case_${name}_$key]
    set db [file join $folder start.odb]
    if {[file exists $db]} {
        return $db
    }
    progress "building the $name case into [file tail $folder]"
    file delete -force $folder.build
    file mkdir $folder.build
    openroad_run $folder.build/build.log $builder [list CASE_SPEC $spec CASE_OUT $folder.build]
    file delete -force $folder
    file rename $folder.build $folder
    return $db
}

proc config_of {name} {
    return [case timing_predict_$name.config]
}

# Repair a case once, keeping the work folder for the prediction files
proc repair_of {name} {
    if {[dict exists $::runs $name]} {
        return [dict get $::runs $name]
    }
    set db [case_start $name]
    set out [scratch repair_$name]
    file delete -force $out
    set ::env(ABUTFIX_KEEP_WORK) 1
    set code [catch {abutfix_run $out.log repair -config [config_of $name] -db $db -out $out} result options]
    unset ::env(ABUTFIX_KEEP_WORK)
    if {$code} {
        return -options $options $result
    }
    set run [dict merge $result [dict create name $name db $db out $out]]
    if {[dict get $run status] ni {0 1}} {
        fail "repair of the $name case exited with [dict get $run status], see $out.log"
    }
    dict set ::runs $name $run
    return $run
}

proc output {run file} {
    set path [file join [dict get $run out] $file]
    if {![file exists $path]} {
        fail "the repair of the [dict get $run name] case wrote no $file (see [dict get $run out].log)"
    }
    return $path
}

proc report {run} {
    return [json::json2dict [read_file [output $run report.json]]]
}

proc residuals {run} {
    return [lrange [tsv_lines [output $run residuals.tsv]] 1 end]
}

# Value of a key in a case configuration, or DEFAULT
proc config_value {name key default} {
    foreach line [split [read_file [config_of $name]] \n] {
        if {[lindex $line 0] eq $key} {
            return [lindex $line 1]
        }
    }
    return $default
}

# Scenes of a case configuration as MODE/CORNER
proc scenes_of {name} {
    set modes {}
    set corners {}
    foreach line [split [read_file [config_of $name]] \n] {
        switch -- [lindex $line 0] {
            mode {lappend modes [lindex $line 1]}
            corner {lappend corners [lindex $line 1]}
        }
    }
    set scenes {}
    foreach mode $modes {
        foreach corner $corners {
            lappend scenes $mode/$corner
        }
    }
    return $scenes
}

proc number {value what} {
    if {![string is double -strict $value]} {
        fail "$what is not a number: {$value}"
    }
    return $value
}

# Check that the final slack of every scene is no worse than the start less the noise
# The noise is the configuration's reroute_spread_ns, since no unedited reroute is run here. The report gives slack
# to 0.1 ps, so a figure one unit below the start may hold no loss at all.
set rounding 0.0001000001
proc final_slack_kept {run} {
    set name [dict get $run name]
    set noise [config_value $name reroute_spread_ns 0.0]
    set report [report $run]
    check {[dict exists $report final slack]} "report.json of the $name case has final.slack"
    foreach scene [scenes_of $name] {
        check {[dict exists $report final slack $scene]} "final.slack of the $name case has $scene"
        set slack [dict get $report final slack $scene]
        set line {}
        foreach figure {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} {
            set start [start_figure $report $scene $figure]
            set final [number [dict get $slack $figure] "final $figure at $scene"]
            lappend line "$figure $start to $final"
            check {$final >= $start - $noise - $::rounding} \
                "final $figure at $scene of the $name case ($final ns) against the start ($start ns) less the noise ($noise ns)"
        }
        progress "$name $scene: [join $line {, }]"
    }
}

# Start figure of a scene, from the final slack or else from the first round
proc start_figure {report scene figure} {
    set round [lindex [dict get $report rounds] 0]
    if {[dict exists $report final slack $scene start_$figure]} {
        return [number [dict get $report final slack $scene start_$figure] "start_$figure at $scene"]
    } elseif {$round ne "" && [dict exists $round slack $scene start_$figure]} {
        return [number [dict get $round slack $scene start_$figure] "start_$figure at $scene"]
    }
    fail "report.json gives no start_$figure at $scene"
}

proc round_sum {report path} {
    set total 0
    foreach round [dict get $report rounds] {
        if {[dict exists $round {*}$path]} {
            incr total [dict get $round {*}$path]
        }
    }
    return $total
}

# Sum of a figure over every judged route of every round
proc route_sum {report key} {
    set total 0
    foreach round [dict get $report rounds] {
        foreach route [expr {[dict exists $round routes] ? [dict get $round routes] : {}}] {
            incr total [dict get $route $key]
        }
    }
    return $total
}

proc moves_in {round} {
    set count 0
    foreach kind {flip shift swap evict} {
        if {[dict exists $round moves $kind]} {
            incr count [dict get $round moves $kind]
        }
    }
    return $count
}

proc timing_residual {run left right} {
    foreach line [residuals $run] {
        lassign $line - - - line_left line_right reason
        if {$line_left eq $left && $line_right eq $right && $reason eq "TIMING"} {
            return 1
        }
    }
    return 0
}

# Pins of the last prediction pass of round 1 at a scene, as a dictionary from "instance pin" to
# {kind windows setup change hold change}
proc predicted_pins {run scene} {
    lassign [split $scene /] mode corner
    set files [lsort -dictionary [glob -nocomplain -directory [file join [dict get $run out] work] \
                                      round1.predict*.$mode.$corner.predict]]
    if {![llength $files]} {
        fail "no prediction file round1.predict*.$mode.$corner.predict in [dict get $run out]/work"
    }
    set pins [dict create]
    foreach line [tsv_lines [lindex $files end]] {
        if {[llength $line] < 8} {
            fail "prediction line {$line} in [lindex $files end] has fewer than 8 fields"
        }
        dict set pins "[lindex $line 0] [lindex $line 1]" [lrange $line 2 end]
    }
    return $pins
}

# Slack of every pin at each scene of a database, from a session of its own
proc probe_slacks {name db label} {
    set config [read_file [config_of $name]]
    set modes [dict create]
    set corners [dict create]
    foreach line [split $config \n] {
        switch -- [lindex $line 0] {
            mode {dict set modes [lindex $line 1] [lmap sdc [lrange $line 2 end] {repo $sdc}]}
            corner {
                dict set corners [lindex $line 1] [string map [list {$FLOW_HOME} $::env(FLOW_HOME)] [lrange $line 3 end]]
            }
        }
    }
    set platform [file join $::env(FLOW_HOME) platforms asap7]
    set slacks [dict create]
    foreach scene [scenes_of $name] {
        lassign [split $scene /] mode corner
        set out [scratch probe_${name}_$label.$mode.$corner.tsv]
        file delete $out
        set job [dict create db $db libs [dict get $corners $corner] sdcs [dict get $modes $mode] rc_setup $platform/setRC.tcl \
                     rcx_rules $platform/rcx_patterns.rules derate [config_value $name derate 0.05] out $out]
        openroad_run $out.log [case timing_probe.tcl] [list PROBE_ARGS $job]
        foreach line [tsv_lines $out] {
            lassign $line inst pin net setup hold
            dict set slacks $scene "$inst $pin" [list $setup $hold]
        }
    }
    return $slacks
}

# Input pins of the nets on the pins of CELLS, from a case's spec, as "instance pin"
proc sinks_of {name cells} {
    set reader [interp create -safe]
    $reader eval [read_file [case timing_predict_$name.spec]]
    set spec [$reader eval {set cells}]
    interp delete $reader
    set nets {}
    foreach cell $spec {
        lassign $cell instance - - - - - connections
        if {$instance in $cells} {
            foreach {pin net} $connections {
                lappend nets $net
            }
        }
    }
    set sinks {}
    foreach cell $spec {
        lassign $cell instance - - - - - connections
        foreach {pin net} $connections {
            if {$net in $nets && $pin ni {Y Q QN}} {
                lappend sinks "$instance $pin"
            }
        }
    }
    return [lsort -unique $sinks]
}

# A near-critical sink of a high-fanout net whose only fix loses slack is kept in place
test fanout_sink_loss_caught {
    set run [repair_of fanout]
    set report [report $run]
    check_equal [dict get $report identification deck_matches] 1 "start markers of the fanout case"

    # Check that the move was stopped before or after the route
    set changed [round_sum $report {prediction windows_changed}]
    set dropped [round_sum $report {prediction windows_dropped}]
    set taken [route_sum $report named_timing]
    set listed [timing_residual $run pinned far_sink]
    progress "fanout: prediction changed $changed and dropped $dropped windows, $taken named on a lost path,\
        TIMING residual for pinned|far_sink: $listed"
    check {$changed + $dropped + $taken > 0 || $listed} \
        "the prediction or the round's judgement stopped the flip of far_sink, or the weakpoint is listed as TIMING"
    final_slack_kept $run
} -broken {
    # Report a tool that neither predicts nor takes back
    wrap report {run} {
        set report [@ORIGINAL@ $run]
        set rounds {}
        foreach round [dict get $report rounds] {
            dict set round prediction {passes 1 windows_changed 0 windows_dropped 0}
            if {[dict exists $round routes]} {
                dict set round routes [lmap route [dict get $round routes] {dict set route named_timing 0}]
            }
            lappend rounds $round
        }
        dict set report rounds $rounds
        return $report
    }
    wrap residuals {run} {return [lsearch -all -inline -not -index 5 [@ORIGINAL@ $run] TIMING]}
}

# A register's shift moves its clock pin, so the prediction must cover every sink of its leaf net
test clock_leaf_sinks_predicted {
    set run [repair_of clock]
    set moved [lmap line [lsearch -all -inline -index 0 [tsv_lines [output $run changes.tsv]] move] {lindex $line 1}]
    progress "clock: moved {$moved}"
    check {"shifted" in $moved} "the register shifted, a sink of clk_leaf, is moved ({$moved})"

    # Check that the calibration counts every sink of the moved cells' nets, the whole leaf net included
    set sinks [sinks_of clock $moved]
    set report [report $run]
    progress "clock: [llength $sinks] sinks on the nets of the moved cells: $sinks"
    foreach scene [scenes_of clock] {
        set counted [dict get [lindex [dict get $report rounds] 0] calibration $scene sinks]
        check_equal $counted [llength $sinks] "sinks in the calibration of round 1 at $scene"
    }

    # Check the prediction files of the kept work folder, which the specification does not name, and compare
    # them with a probe of the start and the result
    set others {first second last}
    set start [probe_slacks clock [dict get $run db] start]
    set final [probe_slacks clock [output $run final.odb] final]
    foreach scene [scenes_of clock] {
        set pins [predicted_pins $run $scene]
        check {[dict exists [lindex [dict get $report rounds] 0] calibration $scene worst_error_ns]} \
            "round 1 calibration of $scene"
        set worst [number [dict get [lindex [dict get $report rounds] 0] calibration $scene worst_error_ns] \
                       "worst_error_ns at $scene"]
        foreach sink $others {
            check {[dict exists $pins "$sink CLK"]} "the clock pin of $sink is among the predicted pins at $scene"
            foreach pin {CLK D} {
                if {![dict exists $pins "$sink $pin"]} {
                    continue
                }
                lassign [dict get $pins "$sink $pin"] - - - setup_change - hold_change
                lassign [dict get $start $scene "$sink $pin"] start_setup start_hold
                lassign [dict get $final $scene "$sink $pin"] final_setup final_hold
                set line "$scene $sink/$pin:"
                set errors {}
                foreach {change before after kind} [list $setup_change $start_setup $final_setup setup \
                                                         $hold_change $start_hold $final_hold hold] {
                    if {$change eq "-" || $before eq "-" || $after eq "-"} {
                        continue
                    }
                    set measured [format %.4f [expr {$after - $before}]]
                    append line " $kind predicted $change measured $measured"
                    lappend errors [expr {abs($change - $measured)}]
                }
                progress $line

                # Compare the clock pins only, which are sinks of the rerouted leaf net, so the calibration covers them
                if {$pin ne "CLK"} {
                    continue
                }
                foreach error $errors {
                    check {$error <= $worst + 0.0002} \
                        "prediction error at $sink/$pin ($error ns) within the calibration's worst error ($worst ns) at $scene"
                }
            }
        }
    }
} -broken {
    # Drop the other sinks of the leaf net from the prediction
    wrap predicted_pins {run scene} {
        set pins [@ORIGINAL@ $run $scene]
        foreach key [dict keys $pins {first *}] {
            dict unset pins $key
        }
        return $pins
    }
}

# Change line of an instance in a run's change list, or ""
proc move_line {run instance} {
    set moves [lsearch -all -inline -index 0 [tsv_lines [output $run changes.tsv]] move]
    return [lsearch -inline -index 1 $moves $instance]
}

# Placement of the cells of a database that are not fill, as name to {orient x y}
proc placement_of {db} {
    set placement [dict create]
    foreach line [dump $db] {
        lassign $line kind name - orient x y - fill
        if {$kind eq "inst" && !$fill} {
            dict set placement $name [list $orient $x $y]
        }
    }
    return $placement
}

# Cells whose place in the repaired database differs from the start with the change list's moves applied
proc placement_mismatches {run} {
    set expected [placement_of [dict get $run db]]
    foreach line [lsearch -all -inline -index 0 [tsv_lines [output $run changes.tsv]] move] {
        lassign $line - name - - - - final_orient final_x final_y
        dict set expected $name [list $final_orient $final_x $final_y]
    }
    set final [placement_of [output $run final.odb]]
    set mismatches {}
    dict for {name place} $expected {
        set actual [expr {[dict exists $final $name] ? [dict get $final $name] : "missing"}]
        if {$actual ne $place} {
            lappend mismatches "$name $actual, change list $place"
        }
    }
    progress "[dict get $run name]: [dict size $expected] cells, [llength $mismatches] placed otherwise than the change list says"
    return $mismatches
}

# Check that round 1 routed the flip of crit, which the prediction let through, and that its measured loss at the
# slow corner exceeds the reroute spread, named the window and dropped the round
proc round1_taken_back {run} {
    set name [dict get $run name]
    set spread [config_value $name reroute_spread_ns 0.0]
    set first [lindex [dict get [report $run] rounds] 0]
    check {[dict get $first moves flip] >= 1} "flips in round 1 of the $name case ([dict get $first moves])"
    check_equal [dict get $first prediction windows_changed] 0 "windows that the prediction changed in round 1"
    check_equal [dict get $first prediction windows_dropped] 0 "windows that the prediction dropped in round 1"
    check {[dict exists [predicted_pins $run func/slow] "crit A"]} "crit is among the moved cells of round 1's batch"

    set wns [number [dict get $first slack func/slow setup_wns_ns] "round 1 setup WNS at func/slow"]
    set start [number [dict get $first slack func/slow start_setup_wns_ns] "start setup WNS at func/slow"]
    progress "$name: round 1 setup WNS at func/slow $wns ns against $start ns at the start, spread $spread ns"
    check {$wns < $start - $spread} "the flip of crit lost more than the reroute spread at func/slow"

    set routes [dict get $first routes]
    progress "$name: round 1 routes $routes, [dict get $first outcome]: [dict get $first outcome_reason]"
    check_equal [llength $routes] 1 "routes of round 1, whose one window was named"
    set route [lindex $routes 0]
    check_equal [dict get $route named_timing] 1 "windows named on a lost path in round 1"
    check {"func/slow" in [dict get $route scenes]} "func/slow among the scenes that lost timing ([dict get $route scenes])"
    check_equal [dict get $first outcome] dropped "outcome of round 1, which commits no named window"
}

# A flip that loses on the worst path is named in round 1, which is dropped, and round 2 applies the next-best state
test detour_taken_back_then_next_best {
    set run [repair_of takeback]
    set report [report $run]
    set rounds [dict get $report rounds]
    check_equal [dict get $run status] 0 "exit status of the repair of the takeback case"
    check_equal [dict get $report identification deck_matches] 1 "start markers of the takeback case"
    check_equal [llength $rounds] 2 "rounds in report.json of the takeback case"
    round1_taken_back $run

    # Check that round 2 flipped side instead from the start, which round 1 left standing, and committed it
    set second [lindex $rounds 1]
    progress "takeback: round 2 moves [dict get $second moves], applied [dict get $second applied],\
        routes [dict get $second routes], [dict get $second outcome]"
    check_equal [dict get $second moves flip] 1 "flips in round 2"
    check_equal [moves_in $second] 1 "moves in round 2"
    check_equal [dict get $second applied] 1 "groups applied in round 2, the next-best state"
    check_equal [route_sum [dict create rounds [list $second]] named] 0 "windows named in round 2"
    check_equal [dict get $second outcome] committed "outcome of round 2"
    check_equal [dict get $second matches_out] 0 "weakpoints left after round 2"
    check_equal [dict get $report final database round] 2 "round whose database is handed back"

    # Check the change list: side ends flipped in place, and crit where it started
    set side [move_line $run side]
    progress "takeback: change line of side {$side}, of crit {[move_line $run crit]}"
    check {$side ne ""} "a move line for side"
    lassign $side - - - orient x y final_orient final_x final_y
    check_equal [list $orient $final_orient] {N FN} "orientation of side at the start and the end"
    check_equal [list $final_x $final_y] [list $x $y] "location of side at the end"
    check_equal [move_line $run crit] "" "move line for crit, whose flip was named"

    # Check the outputs
    check_equal [llength [abutfix::markers::read [output $run markers_final.tsv]]] 0 "final markers"
    check_equal [llength [residuals $run]] 0 "residual lines"
    check_equal [dict get $report final residuals] {} "residual counts in report.json"
    check_equal [placement_mismatches $run] {} "cells of final.odb placed otherwise than the change list says"
    final_slack_kept $run
} -broken {
    # Report a round 1 that named nothing
    wrap report {run} {
        set report [@ORIGINAL@ $run]
        set rounds [dict get $report rounds]
        set first [lindex $rounds 0]
        dict set first routes [lmap route [dict get $first routes] {dict set route named_timing 0}]
        dict set report rounds [lreplace $rounds 0 0 $first]
        return $report
    }
}

# A window whose only clean state is named for timing ends as TIMING with its cells where they started
test exhausted_window_listed_as_timing {
    set run [repair_of exhausted]
    set report [report $run]
    set rounds [dict get $report rounds]
    check_equal [dict get $run status] 1 "exit status of the repair of the exhausted case, a TIMING line fails the bar"
    check_equal [dict get $report identification deck_matches] 1 "start markers of the exhausted case"
    check_equal [llength $rounds] 2 "rounds in report.json of the exhausted case"
    round1_taken_back $run

    # Check that round 2 found nothing to move and routed nothing, and that the start is handed back
    set second [lindex $rounds 1]
    progress "exhausted: round 2 moves [dict get $second moves], final database [dict get $report final database]"
    check_equal [moves_in $second] 0 "moves in round 2"
    check {![dict exists $second routes] || [llength [dict get $second routes]] == 0} "routes of round 2"
    check_equal [dict get $report final database round] 0 "round whose database is handed back, the start"
    check_equal [move_line $run crit] "" "move line for crit, whose flip was named"

    # Check the residual line and the counts
    set lines [residuals $run]
    progress "exhausted: residuals {$lines}"
    check_equal [llength $lines] 1 "residual lines"
    lassign [lindex $lines 0] - - rule left right reason detail
    check_equal [list $left $right $reason] {pinned crit TIMING} "residual of the weakpoint pinned|crit"
    check {[regexp {^r1 flip crit: setup func/slow -[0-9.]+ ps$} $detail]} "detail of the TIMING line ({$detail})"
    check_equal [dict get $report final residuals] {TIMING 1} "residual counts in report.json"
    check_equal [dict get $report final deck_matches] 1 "final deck matches"
    check_equal [placement_mismatches $run] {} "cells of final.odb placed otherwise than the change list says"
    final_slack_kept $run
} -broken {
    # Report the weakpoint as proved unfixable rather than rejected for timing
    wrap residuals {run} {
        return [lmap line [@ORIGINAL@ $run] {lreplace $line 5 6 NO_LEGAL_MOVE {no clean arrangement}}]
    }
}

# The repaired database holds the placement that the change list gives, also where a wall over a cell
# leaves a flipped pin with no access point
test detour_placement_matches_changes {
    set run [repair_of detour]
    set mismatches [placement_mismatches $run]
    foreach mismatch $mismatches {
        progress "detour: $mismatch"
    }
    check_equal $mismatches {} "cells of final.odb placed otherwise than the change list says"

    # Check that round 1's flip was dropped, because the global router's own placement undid it
    set first [lindex [dict get [report $run] rounds] 0]
    check_equal [dict get $first dropped] 1 "windows dropped in round 1"
} -broken {
    # Report a final database in which load is mirrored
    wrap placement_of {db} {
        set placement [@ORIGINAL@ $db]
        if {[file tail $db] eq "final.odb"} {
            dict set placement load [lreplace [dict get $placement load] 0 0 FN]
        }
        return $placement
    }
}

# Every scene of the configuration is timed in every round, typical included
test typical_scene_timed {
    foreach name {fanout clock takeback exhausted} {
        set run [repair_of $name]
        set scenes [scenes_of $name]
        check {"func/typical" in $scenes} "the $name case configures a typical corner"
        set index 0
        foreach round [dict get [report $run] rounds] {
            incr index
            check {[dict exists $round slack]} "round $index of the $name case has slack"
            set figures {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns start_setup_wns_ns start_setup_tns_ns
                start_hold_wns_ns start_hold_tns_ns}
            if {[dict exists $round prediction] || [moves_in $round] > 0} {
                lappend figures predicted_setup_wns_ns predicted_hold_wns_ns
            }
            foreach scene $scenes {
                check {[dict exists $round slack $scene]} "round $index of the $name case has slack at $scene"
                foreach figure $figures {
                    check {[dict exists $round slack $scene $figure]} "$figure at $scene in round $index of the $name case"
                    number [dict get $round slack $scene $figure] "$figure at $scene in round $index"
                }
            }
            progress "$name round $index: slack at [join [dict keys [dict get $round slack]] {, }]"
        }
        check {$index >= 1} "rounds of the $name case"
    }
} -broken {
    # Drop the typical scene from the report
    wrap report {run} {
        set report [@ORIGINAL@ $run]
        set rounds {}
        foreach round [dict get $report rounds] {
            dict unset round slack func/typical
            lappend rounds $round
        }
        dict set report rounds $rounds
        return $report
    }
}

# Every round that routed records its prediction error at every scene
test calibration_every_scene {
    foreach name {clock takeback exhausted} {
        set run [repair_of $name]
        set index 0
        set routed 0
        foreach round [dict get [report $run] rounds] {
            incr index
            if {![dict exists $round rerouted_nets] || [dict get $round rerouted_nets] == 0} {
                continue
            }
            incr routed
            check {[dict exists $round calibration]} "round $index of the $name case has a calibration block"
            foreach scene [scenes_of $name] {
                check {[dict exists $round calibration $scene]} "calibration at $scene in round $index of the $name case"
                set block [dict get $round calibration $scene]
                foreach figure {sinks median_error_ns p95_error_ns worst_error_ns} {
                    check {[dict exists $block $figure]} "$figure of the calibration at $scene in round $index"
                    number [dict get $block $figure] "$figure at $scene"
                }
                dict with block {
                    check {[string is integer -strict $sinks] && $sinks >= 1} "sinks at $scene ($sinks)"
                    check {0 <= $median_error_ns && $median_error_ns <= $p95_error_ns && $p95_error_ns <= $worst_error_ns} \
                        "median, 95th percentile and worst error in order at $scene ($block)"
                }
                progress "$name round $index $scene calibration: [dict get $round calibration $scene]"
            }
        }
        check {$routed >= 1} "rounds of the $name case that rerouted nets"
        check {[regexp -nocase {calibration} [read_file [output $run report.txt]]]} "report.txt of the $name case gives the calibration"
    }
} -broken {
    # Drop the calibration of the typical scene
    wrap report {run} {
        set report [@ORIGINAL@ $run]
        set rounds {}
        foreach round [dict get $report rounds] {
            if {[dict exists $round calibration func/typical]} {
                dict unset round calibration func/typical
            }
            lappend rounds $round
        }
        dict set report rounds $rounds
        return $report
    }
}

harness::finish
