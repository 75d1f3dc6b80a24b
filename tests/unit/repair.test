# Repair and replay tests on the routed case

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]
tool_source table markers

set config [case routed_case.config]

# Run the repair once and keep its outputs for every test below
proc repair {} {
    if {[info exists ::repair]} {
        return $::repair
    }
    set case [routed_case]
    set out [scratch repair]
    file delete -force $out
    set result [abutfix_run [scratch repair.log] repair -config $::config -db [dict get $case db] -out $out]
    set ::repair [dict merge $case $result [dict create out $out]]
    return $::repair
}

proc output {name} {
    set path [file join [dict get [repair] out] $name]
    if {![file exists $path]} {
        fail "the repair wrote no $name"
    }
    return $path
}

proc start_dump {} {
    if {![info exists ::start_dump]} {
        set ::start_dump [dump [dict get [repair] db]]
    }
    return $::start_dump
}

proc final_dump {} {
    if {![info exists ::final_dump]} {
        set ::final_dump [dump [output final.odb]]
    }
    return $::final_dump
}

proc changes {} {
    return [tsv_lines [output changes.tsv]]
}

proc residuals {} {
    return [lrange [tsv_lines [output residuals.tsv]] 1 end]
}

proc final_markers {} {
    return [abutfix::markers::read [output markers_final.tsv]]
}

proc start_markers {} {
    return [abutfix::markers::read [output markers_start.tsv]]
}

# Instances of a dump as a dictionary from name to {master orient x y status fill}
proc instances {lines} {
    set result {}
    foreach line [lsearch -all -inline -index 0 $lines inst] {
        dict set result [lindex $line 1] [lrange $line 2 end]
    }
    return $result
}

# Return the boundary between two instances as {x_um y_low_um y_high_um}, or empty if they do not abut
proc boundary {lines left right} {
    set cells [instances $lines]
    lassign [dict get $cells $left] left_master - left_x left_y
    lassign [dict get $cells $right] - - right_x right_y
    set edge [expr {$left_x + [width_of $left_master] * 54}]
    if {$edge != $right_x || $left_y != $right_y} {
        return {}
    }
    return [list [expr {$edge / 1000.0}] [expr {$left_y / 1000.0}] [expr {($left_y + 270) / 1000.0}]]
}

proc markers_at {markers boundary} {
    lassign $boundary x low high
    set found {}
    foreach marker $markers {
        lassign $marker rule x1 y1 x2 y2
        set centre [expr {($y1 + $y2) / 2.0}]
        if {$x1 - 0.0005 <= $x && $x <= $x2 + 0.0005 && $low <= $centre && $centre < $high} {
            lappend found $marker
        }
    }
    return $found
}

test repair_runs {
    set run [repair]
    check_equal [dict get $run status] 0 "exit status of the repair"
    foreach name {final.odb final.def final.gds changes.tsv residuals.tsv report.json report.txt markers_start.tsv
            markers_final.tsv} {
        output $name
    }
} -broken {
    stub repair {} {return {status 1 out /nonexistent}}
}

# The deck must flag all three pairs of the case, or the case tests nothing
test start_is_flagged {
    set lines [start_dump]
    set markers [start_markers]
    foreach {left right} {a b p q c d} {
        set where [boundary $lines $left $right]
        check {[llength $where]} "$left and $right abut in the start"
        check {[llength [markers_at $markers $where]] > 0} "a start marker at the $left|$right boundary $where"
    }
} -broken {
    stub start_markers {} {return {}}
}

test packed_pair_evicted {
    set start [instances [start_dump]]
    set final [instances [final_dump]]
    set moved {}
    foreach name {a b} {
        if {[lindex [dict get $start $name] 3] != [lindex [dict get $final $name] 3]} {
            lappend moved $name
        }
    }
    check_equal [llength $moved] 1 "cells of the packed pair moved to another row ({$moved})"
    set line [lsearch -inline -index 1 [changes] [lindex $moved 0]]
    check_equal [lindex $line 0] move "change line of the evicted cell"
    check {[lindex $line 5] != [lindex $line 8]} "start and final y of the evicted cell in {$line}"
    set report [json::json2dict [read_file [output report.json]]]
    set evictions 0
    foreach round [dict get $report rounds] {
        incr evictions [dict get $round moves evict]
    }
    check {$evictions >= 1} "evictions in report.json ($evictions)"
} -broken {
    wrap final_dump {} {
        return [lmap line [@ORIGINAL@] {
            expr {[lindex $line 0] eq "inst" && [lindex $line 1] in {a b} ? [lreplace $line 5 5 0] : $line}
        }]
    }
}

test fixed_pair_listed {
    set fixed [lsearch -all -inline -index 5 [residuals] FIXED_PAIR]
    set pair [lsearch -all -inline -regexp $fixed {^\S+ \S+ \S+ p q FIXED_PAIR}]
    check_equal [llength $pair] 1 "FIXED_PAIR lines for p|q in residuals.tsv"
    foreach line [residuals] {
        check {[lindex $line 5] in {FIXED_PAIR NO_LEGAL_MOVE}} "residual with a reason the bars accept: {$line}"
    }
    set accept [lsearch -all -inline -index 0 [changes] accept]
    set accepted [lsearch -all -inline -regexp $accept {^accept FIXED_PAIR p q }]
    check_equal [llength $accepted] 1 "accept lines for p|q in changes.tsv"
} -broken {
    wrap residuals {} {return [lsearch -all -inline -not -index 5 [@ORIGINAL@] FIXED_PAIR]}
}

test weakpoints_cleared {
    set lines [final_dump]
    set markers [final_markers]
    set where [boundary $lines p q]
    set at_fixed [markers_at $markers $where]
    check {[llength $at_fixed] > 0} "the final marker at the fixed pair"
    check_equal [llength $markers] [llength $at_fixed] "final markers, all at the fixed pair"
} -broken {
    wrap final_markers {} {return [concat [@ORIGINAL@] [lrange [start_markers] 0 end]]}
}

test fixed_cells_stay {
    set start [instances [start_dump]]
    set final [instances [final_dump]]
    foreach name {tap_left tap_right p q} {
        check_equal [lrange [dict get $final $name] 0 3] [lrange [dict get $start $name] 0 3] "place of fixed cell $name"
        check {[lsearch -index 1 [changes] $name] < 0 || [lindex [lsearch -inline -index 1 [changes] $name] 0] eq "accept"} \
            "no change line moves $name"
    }
} -broken {
    wrap final_dump {} {
        return [lmap line [@ORIGINAL@] {
            expr {[lindex $line 0] eq "inst" && [lindex $line 1] eq "p" ? [lreplace $line 4 4 0] : $line}
        }]
    }
}

test netlist_kept {
    set start [lsearch -all -inline -index 0 [start_dump] conn]
    set final [lsearch -all -inline -index 0 [final_dump] conn]
    check_equal $final $start "connections of every logic cell"
    set names {}
    dict for {name fields} [instances [start_dump]] {
        if {![lindex $fields 5]} {
            lappend names $name [lindex $fields 0]
        }
    }
    set final_names {}
    dict for {name fields} [instances [final_dump]] {
        if {![lindex $fields 5]} {
            lappend final_names $name [lindex $fields 0]
        }
    }
    check_equal $final_names $names "logic cells and their masters"
} -broken {
    wrap final_dump {} {
        set lines [@ORIGINAL@]
        set index [lsearch -index 0 $lines conn]
        return [lreplace $lines $index $index {conn a A n99}]
    }
}

test final_legal_and_routed {
    set lines [final_dump]
    check_equal [lsearch -inline -index 0 $lines placement] {placement ok} "check_placement on final.odb"
    lassign [lsearch -inline -index 0 $lines wired] - wired signal
    check_equal $wired $signal "signal nets with wires"
} -broken {
    wrap final_dump {} {return [lmap line [@ORIGINAL@] {expr {[lindex $line 0] eq "wired" ? {wired 1 9} : $line}}]}
}

# Every place that differs between start and final has its line, and every line its difference
test change_list_complete {
    set lines [changes]
    check_equal [lindex [lsearch -inline -index 0 $lines start_db] 1] [sha256 [dict get [repair] db]] "start_db hash"
    check_equal [lindex [lsearch -inline -index 0 $lines table] 1] [sha256 [repo tables asap7.pairs]] "table hash"
    check_equal [lindex [lsearch -inline -index 0 $lines deck] 1] [sha256 [repo deck asap7_abutment.drc]] "deck hash"
    set start [instances [start_dump]]
    set final [instances [final_dump]]
    set expected {}
    dict for {name fields} $start {
        lassign $fields master orient x y
        if {![dict exists $final $name]} {
            lappend expected [list fill_remove $name $master $orient $x $y]
            continue
        }
        lassign [dict get $final $name] - final_orient final_x final_y
        if {$orient ne $final_orient || $x != $final_x || $y != $final_y} {
            lappend expected [list move $name $master $orient $x $y $final_orient $final_x $final_y]
        }
    }
    dict for {name fields} $final {
        if {![dict exists $start $name]} {
            lappend expected [concat fill_insert $name [lrange $fields 0 3]]
        }
    }
    set listed [lsearch -all -inline -regexp $lines {^(move|fill_remove|fill_insert) }]
    check_equal [lsort $listed] [lsort $expected] "move and fill lines"
    progress "[llength $listed] move and fill lines match the databases"
} -broken {
    wrap changes {} {
        set lines [@ORIGINAL@]
        set index [lsearch -index 0 $lines move]
        return [lreplace $lines $index $index]
    }
}

# Replay
test replay_same_placement {
    set out [scratch replay]
    file delete -force $out
    set result [abutfix_run [scratch replay.log] replay -config $::config -db [dict get [repair] db] \
        -changes [output changes.tsv] -out $out]
    check_equal [dict get $result status] 0 "exit status of the replay"
    set replayed [dump [file join $out final.odb]]
    set logic {}
    set fill {}
    foreach lines [list [final_dump] $replayed] {
        set cells {}
        set fills {}
        dict for {name fields} [instances $lines] {
            lassign $fields master orient x y status is_fill
            if {$is_fill} {
                lappend fills [list $master $orient $x $y]
            } else {
                lappend cells [list $name $master $orient $x $y]
            }
        }
        lappend logic [lsort $cells]
        lappend fill [lsort $fills]
    }
    check_equal [lindex $logic 1] [lindex $logic 0] "logic cells of the replay against the repair"
    check_equal [lindex $fill 1] [lindex $fill 0] "fill of the replay against the repair"
    progress "replay matches the repair: [llength [lindex $logic 0]] cells, [llength [lindex $fill 0]] fill"
} -broken {
    wrap final_dump {} {
        set lines [@ORIGINAL@]
        set index [lsearch -regexp $lines {^inst \S+ FILLER}]
        return [lreplace $lines $index $index]
    }
}

test replay_wrong_start_place {
    set lines [split [read_file [output changes.tsv]] \n]
    set index [lsearch -regexp $lines {^move\t}]
    check {$index >= 0} "a move line in changes.tsv"
    set fields [split [lindex $lines $index] \t]
    lset fields 4 [expr {[lindex $fields 4] + 54}]
    set changes [write_file [scratch wrong_place.tsv] [join [lreplace $lines $index $index [join $fields \t]] \n]]
    refuses replay_wrong_start_place [dict get [repair] db] replay -config $::config -changes $changes
} -broken {
    accepting_tool
}

# Without its accept line the fixed pair's match is new to the replay, so the replay must fail and write nothing
test replay_unaccepted_match {
    set lines [split [read_file [output changes.tsv]] \n]
    set kept [lsearch -all -inline -not -regexp $lines {^accept\t}]
    check {[llength $kept] < [llength $lines]} "an accept line in changes.tsv"
    set changes [write_file [scratch unaccepted.tsv] [join $kept \n]]
    fails_cleanly replay_unaccepted_match 1 [dict get [repair] db] replay -config $::config -changes $changes
} -broken {
    wrap write_file {path text} {@ORIGINAL@ $path [read_file [output changes.tsv]]}
}

# Replay of a repair that moved nothing and left three weakpoints for reasons that count against the bar
# Replay takes each reason and detail from its accept line and does not judge them, so the case gives the fixed pair
# a reason of its own as well.
proc residual_case {} {
    set lines {}
    foreach fields [tsv_lines [case replay_residuals.tsv]] {
        lassign $fields left right reason detail
        lassign [boundary [start_dump] $left $right] x y
        check {$x ne ""} "$left and $right abut in the start"
        lappend lines [list [format %.3f $x] [format %.3f $y] $left $right $reason $detail]
    }
    return $lines
}

proc residual_changes {name {skip {}} {reasons {}}} {
    set lines [lsearch -all -inline -regexp [split [read_file [output changes.tsv]] \n] {^(#|start_db|table|deck|dbu_per_um)}]
    foreach line [residual_case] {
        lassign $line x y left right reason detail
        if {[dict exists $reasons "$left $right"]} {
            set reason [dict get $reasons "$left $right"]
        }
        if {"$left $right" ne $skip} {
            lappend lines [join [list accept $reason $left $right $x $y $detail] \t]
        }
    }
    return [write_file [scratch $name.tsv] [join $lines \n]\n]
}

proc replayed_residuals {out} {
    return [lrange [tsv_lines [file join $out residuals.tsv]] 1 end]
}

test replay_counted_residuals {
    set out [scratch replay_residuals]
    file delete -force $out
    set result [abutfix_run [scratch replay_residuals.log] replay -config $::config -db [dict get [repair] db] \
        -changes [residual_changes residuals] -out $out]
    check_equal [dict get $result status] 1 "exit status of the replay"
    check {[string match "*3 weakpoints are left for reasons that count against the bar*" [dict get $result output]]} \
        "the replay's failure names the three residuals"
    foreach name {final.odb final.def final.gds markers_final.tsv residuals.tsv report.json} {
        check {[file exists [file join $out $name]]} "the replay wrote $name"
    }
    set expected {}
    foreach line [residual_case] {
        lassign $line x y left right reason detail
        lappend expected [list $x $y m1_tip $left $right $reason $detail]
    }
    check_equal [replayed_residuals $out] $expected "residual list of the replay"

    # Timing of every scene, the start's beside it
    set report [json::json2dict [read_file [file join $out report.json]]]
    check_equal [dict get $report final residuals] {ROUTE 1 TIMING 1 TABLE_MISS 1} "residual counts in report.json"
    set slack [dict get $report final slack]
    check_equal [lsort [dict keys $slack]] {func/fast func/slow} "scenes timed by the replay"
    dict for {scene figures} $slack {
        foreach key {setup_wns_ns hold_wns_ns start_setup_wns_ns start_hold_wns_ns} {
            check {[string is double -strict [dict get $figures $key]]} "$key of $scene in report.json"
        }
    }
    progress "replay kept [llength $expected] accepted weakpoints and timed [dict size $slack] scenes"
} -broken {
    wrap replayed_residuals {out} {return [lrange [@ORIGINAL@ $out] 1 end]}
}

# A weakpoint that the time budget left is accepted and kept like the others
test replay_budget_residual {
    set out [scratch replay_budget]
    file delete -force $out
    set result [abutfix_run [scratch replay_budget.log] replay -config $::config -db [dict get [repair] db] \
        -changes [residual_changes budget {} {{p q} BUDGET}] -out $out]
    check_equal [dict get $result status] 1 "exit status of the replay"
    set reasons [lmap line [replayed_residuals $out] {lindex $line 5}]
    check_equal [lsort $reasons] {BUDGET ROUTE TIMING} "reasons in the replay's residual list"
} -broken {
    wrap residual_changes {name {skip {}} {reasons {}}} {return [@ORIGINAL@ $name $skip {{p q} NO_SUCH_REASON}]}
}

# The pair c|d has no accept line, so its match is new and the replay must fail and write nothing
test replay_residual_not_accepted {
    set changes [residual_changes not_accepted {c d}]
    fails_cleanly replay_residual_not_accepted 1 [dict get [repair] db] replay -config $::config -changes $changes
} -broken {
    wrap residual_changes {name {skip {}}} {return [@ORIGINAL@ $name]}
}

harness::finish
