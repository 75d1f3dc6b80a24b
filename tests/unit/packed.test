# Packed segment tests

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]
tool_source markers

set config [case eco_case.config]
set runs {}

# Build a case from its spec once, and reuse it while the spec and the builders stay the same
proc case_start {spec} {
    set path [case $spec]
    set text "[read_file $path][read_file [case packed_case.tcl]][read_file [case eco_case.tcl]]"
    set key [string range [exec sha256sum << $text] 0 15]
    set folder [scratch case_$key]
    set db [file join $folder start.odb]
    if {[file exists $db]} {
        return $db
    }
    progress "building $spec into [file tail $folder]"
    file delete -force $folder.build
    file mkdir $folder.build
    openroad_run $folder.build/build.log [case packed_case.tcl] [list CASE_SPEC $path CASE_OUT $folder.build]
    file delete -force $folder
    file rename $folder.build $folder
    return $db
}

proc repair_of {spec} {
    set db [case_start $spec]
    if {[dict exists $::runs $db]} {
        return [dict get $::runs $db]
    }
    set out [scratch repair_[file tail [file dirname $db]]]
    file delete -force $out
    set run [dict merge [abutfix_run $out.log repair -config $::config -db $db -out $out] [dict create db $db out $out]]
    dict set ::runs $db $run
    return $run
}

proc output {run name} {
    set path [file join [dict get $run out] $name]
    if {![file exists $path]} {
        fail "the repair wrote no $name (see [dict get $run out].log)"
    }
    return $path
}

proc report {run} {
    return [json::json2dict [read_file [output $run report.json]]]
}

proc packed_counts {run} {
    set report [report $run]
    if {![dict exists $report packed]} {
        fail "report.json has no packed counts (keys: [dict keys $report])"
    }
    return [dict get $report packed]
}

# Moves of every round, summed by kind
proc moves {run} {
    set total [dict create]
    foreach round [dict get [report $run] rounds] {
        dict for {kind count} [dict get $round moves] {
            dict incr total $kind $count
        }
    }
    return $total
}

# Moves of the last round, whose states stand where a take-back made a window solve again
proc last_moves {run} {
    return [dict get [lindex [dict get [report $run] rounds] end] moves]
}

proc move_lines {run} {
    set lines {}
    foreach line [tsv_lines [output $run changes.tsv]] {
        if {[lindex $line 0] eq "move"} {
            dict set lines [lindex $line 1] [lrange $line 2 end]
        }
    }
    return $lines
}

# Point the case at a copy of its spec whose packed segment ends on three spare sites
proc unpacked {} {
    redirect_case packed_single.spec [broken_copy packed_single.spec {{0 1 27 40} {0 1 30 40}} unpacked]
}

# Instances of a dump as a dictionary from name to {master orient x y status fill}
proc instances {lines} {
    set result {}
    foreach line [lsearch -all -inline -index 0 $lines inst] {
        dict set result [lindex $line 1] [lrange $line 2 end]
    }
    return $result
}

# The weakpoint b|c clears only when a gap opens between b and c, so x is evicted and e pushed
test evict_and_push {
    set run [repair_of packed_single.spec]
    check_equal [dict get $run status] 0 "exit status of the repair"
    check_equal [llength [abutfix::markers::read [output $run markers_start.tsv]]] 1 "deck markers on the start"
    check_equal [abutfix::markers::read [output $run markers_final.tsv]] {} "deck markers on the final layout"
    check_equal [lrange [tsv_lines [output $run residuals.tsv]] 1 end] {} "residual lines"

    # Sort the moved cells into evicted, beside the weakpoint and pushed
    set evicted {}
    set beside {}
    set pushed {}
    dict for {name fields} [move_lines $run] {
        lassign $fields master orient x y final_orient final_x final_y
        if {$y != $final_y} {
            lappend evicted $name
        } elseif {$name in {b c}} {
            lappend beside $name
        } else {
            lappend pushed $name
        }
    }
    progress "evicted {$evicted}, moved beside the weakpoint {$beside}, pushed {$pushed}"
    check_equal $evicted x "cells moved to another row"
    check {"b" in $beside} "b moved to open the gap ({$beside})"
    check {"e" in $pushed} "e pushed ({$pushed})"

    # Check the last round's move counts against the change list
    set moves [last_moves $run]
    if {![dict exists $moves push]} {
        fail "report.json counts no push moves (moves: $moves)"
    }
    check_equal [dict get $moves evict] [llength $evicted] "evict moves in report.json"
    check_equal [dict get $moves push] [llength $pushed] "push moves in report.json"
    set packed [packed_counts $run]
    check_equal [dict get $packed segments] 1 "packed segments in report.json"
    check_equal [dict get $packed weakpoints] 1 "weakpoints in packed segments in report.json"

    # Check that the result is legal and routed
    set lines [dump [output $run final.odb]]
    check_equal [lsearch -inline -index 0 $lines placement] {placement ok} "check_placement on final.odb"
    lassign [lsearch -inline -index 0 $lines wired] - wired signal
    check_equal $wired $signal "signal nets with wires in final.odb"
} -broken {
    unpacked
}

# Row 0's segment is packed between blockages with one weakpoint, and row 1's has spare sites beside a blockage
test packed_counts {
    set run [repair_of packed_single.spec]
    set start [instances [dump [dict get $run db]]]
    set row_one [lindex [dict get $start ff] 3]
    set fill {}
    dict for {name fields} $start {
        if {[lindex $fields 5] && [lindex $fields 3] == $row_one} {
            lappend fill $name
        }
    }
    check {[llength $fill] > 0} "fill beside the flop in row 1 of the start"
    set packed [packed_counts $run]
    progress "packed counts: $packed"
    set expected [dict create segments 1 weakpoints 1 segments_beside_macro 0 weakpoints_beside_macro 0 \
                      segments_beside_blockage 1 weakpoints_beside_blockage 1]
    check_equal [lsort [dict keys $packed]] [lsort [dict keys $expected]] "keys of the packed counts"
    dict for {key value} $expected {
        check_equal [dict get $packed $key] $value "packed $key in report.json"
    }
} -broken {
    unpacked
}

harness::finish
