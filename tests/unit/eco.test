# ECO take-back tests on blocked cases

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]
tool_source markers

set config [case eco_case.config]
set layers M2-M4
set runs {}

# Build a case from its spec once, and reuse it while the spec and the builder stay the same
proc case_start {spec} {
    set path [case $spec]
    set key [string range [exec sha256sum << "[read_file $path][read_file [case eco_case.tcl]]"] 0 15]
    set folder [scratch case_$key]
    set db [file join $folder start.odb]
    if {[file exists $db]} {
        return $db
    }
    progress "building $spec into [file tail $folder]"
    file delete -force $folder.build
    file mkdir $folder.build
    openroad_run $folder.build/build.log [case eco_case.tcl] [list CASE_SPEC $path CASE_OUT $folder.build]
    file delete -force $folder
    file rename $folder.build $folder
    return $db
}

# Repair a case once for each number of rounds, keeping the work folder for the router's reports
proc repair_of {spec rounds} {
    set db [case_start $spec]
    if {[dict exists $::runs "$db $rounds"]} {
        return [dict get $::runs "$db $rounds"]
    }
    set out [scratch repair_[file tail [file dirname $db]]_$rounds]
    file delete -force $out
    set ::env(ABUTFIX_KEEP_WORK) 1
    set code [catch {abutfix_run $out.log repair -config $::config -db $db -out $out -rounds $rounds} result options]
    unset ::env(ABUTFIX_KEEP_WORK)
    if {$code} {
        return -options $options $result
    }
    set run [dict merge $result [dict create db $db out $out]]
    dict set ::runs "$db $rounds" $run
    return $run
}

# Run one round where the blocked window must be left out, because a second round would try
# the mirrored swap, which the same blockage spoils, and a third would evict a cell
proc batch {} {
    return [repair_of eco_batch.spec 1]
}

proc single {} {
    return [repair_of eco_single.spec 1]
}

proc output {run name} {
    set path [file join [dict get $run out] $name]
    if {![file exists $path]} {
        fail "the repair wrote no $name (see [dict get $run out].log)"
    }
    return $path
}

proc final_db {run} {
    return [output $run final.odb]
}

# Instances of a dump as a dictionary from name to {master orient x y status fill}
proc instances {lines} {
    set result {}
    foreach line [lsearch -all -inline -index 0 $lines inst] {
        dict set result [lindex $line 1] [lrange $line 2 end]
    }
    return $result
}

proc net_of {lines name pin} {
    return [lindex [lsearch -inline -regexp $lines "^conn $name $pin "] 3]
}

# Markers whose box holds the left edge of RIGHT at mid-height of its row
proc markers_at {markers cells right} {
    lassign [dict get $cells $right] - - x y
    set x [expr {$x / 1000.0}]
    set low [expr {$y / 1000.0}]
    set found {}
    foreach marker $markers {
        lassign $marker rule x1 y1 x2 y2
        set centre [expr {($y1 + $y2) / 2.0}]
        if {$x1 - 0.0005 <= $x && $x <= $x2 + 0.0005 && $low <= $centre && $centre < $low + 0.27} {
            lappend found $marker
        }
    }
    return $found
}

proc residuals {run} {
    return [lrange [tsv_lines [output $run residuals.tsv]] 1 end]
}

proc moved {run} {
    return [lmap line [lsearch -all -inline -index 0 [tsv_lines [output $run changes.tsv]] move] {lindex $line 1}]
}

proc round_one {run} {
    set report [json::json2dict [read_file [output $run report.json]]]
    set rounds [dict get $report rounds]
    check_equal [llength $rounds] 1 "rounds in report.json"
    return [lindex $rounds 0]
}

proc moves_tried {round} {
    set count 0
    foreach kind {flip shift swap evict} {
        incr count [dict get $round moves $kind]
    }
    return $count
}

# Count the router's violations on a database in a fresh session
proc router_check {db} {
    set report [scratch check_[incr ::check_count].rpt]
    openroad_run $report.log [case eco_check.tcl] [list ECO_CHECK_ARGS [list check $db $report $::layers]]
    set violations [regexp -all -line {^violation type:} [read_file $report]]
    progress "router check of [file tail [file dirname $db]]/[file tail $db]: $violations violations"
    return $violations
}

# Copy a database with a via blockage over one pin, which no route to that pin can clear
proc blocked_copy {db instance pin} {
    set out [scratch blocked_[incr ::check_count].odb]
    openroad_run $out.log [case eco_check.tcl] [list ECO_CHECK_ARGS [list block $db $out $instance $pin]]
    return $out
}

# Violations that the ECO's router left inside d4's start place (324 by 270 DBU), read from the
# router reports in the work folder, as {report layer x1 y1 x2 y2 net}
proc blocked_violations {run lines} {
    lassign [dict get [instances $lines] d4] - - x y
    set reports [glob -nocomplain -directory [file join [dict get $run out] work] *.drc.rpt]
    if {![llength $reports]} {
        fail "no router report in [dict get $run out]/work"
    }
    set found {}
    foreach report [lsort $reports] {
        set sources ""
        foreach line [split [read_file $report] \n] {
            if {[string match "violation type:*" $line]} {
                set sources ""
            }
            regexp {^\s*srcs:\s*(.*)$} $line -> sources
            if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                    $line -> x1 y1 x2 y2 layer]} {
                continue
            }
            if {$x1 * 1000 < $x - 1 || $x2 * 1000 > $x + 325 || $y1 * 1000 < $y - 1 || $y2 * 1000 > $y + 271} {
                continue
            }
            foreach source $sources {
                if {[string match net:* $source]} {
                    lappend found [list [file tail $report] $layer $x1 $y1 $x2 $y2 [string range $source 4 end]]
                }
            }
        }
    }
    return $found
}

# Point a case at a copy of its spec without blockages
proc unblocked {spec} {
    set text "[read_file [case $spec]]\nset obstructions {}\n"
    redirect_case $spec [write_file [scratch [file rootname $spec].unblocked.spec] $text]
}

# The start routes clean with its blockage, so any violation later comes from a move
test start_routes_clean {
    check_equal [router_check [case_start eco_batch.spec]] 0 "router violations on the start of the batch case"
} -broken {
    wrap case_start {spec} {return [blocked_copy [@ORIGINAL@ $spec] c0 Y]}
}

# The router itself must leave a violation at the blocked pin, or the case tests nothing
test router_violation_seen {
    set run [batch]
    set lines [dump [dict get $run db]]
    set net [net_of $lines d4 Y]
    set seen [lsearch -all -inline -index 6 [blocked_violations $run $lines] $net]
    check {[llength $seen] > 0} "a router violation on $net inside d4 in the ECO's router reports"
    progress "router violation at the blocked pin: [lindex $seen 0]"
} -broken {
    unblocked eco_batch.spec
}

# The blocked window is left out and listed, and the other two are applied
test batch_bad_window_left_out {
    set run [batch]
    check_equal [dict get $run status] 1 "exit status with a ROUTE weakpoint left"
    set start [instances [dump [dict get $run db]]]
    set final [instances [dump [final_db $run]]]

    # Check that the deck flags the three pairs of the start
    set markers [abutfix::markers::read [output $run markers_start.tsv]]
    foreach right {d0 d2 d4} {
        check {[llength [markers_at $markers $start $right]] == 1} "one start marker at the left edge of $right"
    }
    check_equal [llength $markers] 3 "start markers"

    # Check that every window was solved and tried
    set round [round_one $run]
    check_equal [dict get $round windows] 3 "windows of round 1"
    check {[moves_tried $round] >= 3} "moves tried in round 1 ([dict get $round moves])"
    check_equal [dict get $round matches_out] 1 "matches left after round 1"

    # Check the change list against the final database
    set moved [moved $run]
    set differ {}
    dict for {name fields} $start {
        if {[dict exists $final $name] && [lrange [dict get $final $name] 1 3] ne [lrange $fields 1 3]} {
            lappend differ $name
        }
    }
    check_equal [lsort $moved] [lsort $differ] "move lines against the cells that differ from the start"
    foreach name {c4 d4} {
        check {$name ni $moved} "no move line for $name of the blocked window ({$moved})"
        check_equal [lrange [dict get $final $name] 0 3] [lrange [dict get $start $name] 0 3] "final place of $name"
    }
    foreach row {0 2} {
        check {"c$row" in $moved || "d$row" in $moved} "a move line for c$row or d$row ({$moved})"
    }

    # Check that exactly the blocked pair is left, for routing
    set residuals [residuals $run]
    check_equal [llength $residuals] 1 "residual lines"
    lassign [lindex $residuals 0] - - - left right reason detail
    check_equal [list $left $right $reason] {c4 d4 ROUTE} "residual pair and reason"
    set markers [abutfix::markers::read [output $run markers_final.tsv]]
    check_equal [llength $markers] 1 "final markers"
    check {[llength [markers_at $markers $final d4]] == 1} "the final marker at the left edge of d4"
    progress "left out: $left|$right $reason ($detail), moved: $moved"
} -broken {
    unblocked eco_batch.spec
}

# The moves near the violation are taken back, and the written database routes clean
test takeback_routes_clean {
    set run [batch]
    set lines [dump [final_db $run]]
    lassign [lsearch -inline -index 0 $lines wired] - wired signal
    check_equal $wired $signal "signal nets with wires in final.odb"
    set round [round_one $run]
    set violations [router_check [final_db $run]]
    check_equal $violations 0 "router violations on final.odb"
    check_equal [dict get $round router_violations_left] $violations "router_violations_left in report.json against the check"
    set start [instances [dump [dict get $run db]]]
    check_equal [lrange [dict get [instances $lines] d4] 0 3] [lrange [dict get $start d4] 0 3] "final place of d4"
} -broken {
    wrap final_db {run} {return [blocked_copy [@ORIGINAL@ $run] c0 Y]}
}

# Each later round solves the blocked window again without the states that failed
test later_rounds_avoid_failed_states {
    set run [repair_of eco_batch.spec 3]
    check_equal [dict get $run status] 0 "exit status of the three-round repair"
    set report [json::json2dict [read_file [output $run report.json]]]
    set rounds [dict get $report rounds]
    check_equal [lmap round $rounds {dict get $round matches_out}] {1 1 0} "matches left after each round"

    # Check that two different cells met the blockage, so the second attempt was a new state
    set lines [dump [dict get $run db]]
    set nets [lsort -unique [lmap violation [blocked_violations $run $lines] {lindex $violation 6}]]
    check {[llength $nets] >= 2} "nets of router violations inside d4's start place ({$nets})"
    progress "router violations at the blockage on nets $nets, moves by round:\
        [lmap round $rounds {dict get $round moves}]"

    # Check that the last round cleared the pair and routes clean
    check_equal [residuals $run] {} "residual lines"
    check_equal [abutfix::markers::read [output $run markers_final.tsv]] {} "final markers"
    check_equal [router_check [final_db $run]] 0 "router violations on final.odb"
} -broken {
    unblocked eco_batch.spec
}

# A single blocked window is left out, and the final database equals the start there
test single_window_left_out {
    set run [single]
    check_equal [dict get $run status] 1 "exit status with a ROUTE weakpoint left"
    set round [round_one $run]
    check_equal [dict get $round windows] 1 "windows of round 1"
    check {[moves_tried $round] >= 1} "moves tried in round 1 ([dict get $round moves])"

    set start_lines [dump [dict get $run db]]
    set final_lines [dump [final_db $run]]
    check_equal [lsearch -all -inline -index 0 $final_lines inst] [lsearch -all -inline -index 0 $start_lines inst] \
        "instances and places of final.odb against the start"
    check_equal [lsearch -all -inline -index 0 $final_lines conn] [lsearch -all -inline -index 0 $start_lines conn] \
        "connections of final.odb against the start"
    set changes [lsearch -all -inline -regexp [tsv_lines [output $run changes.tsv]] {^(move|fill_remove|fill_insert) }]
    check_equal $changes {} "move and fill lines in changes.tsv"

    set residuals [residuals $run]
    check_equal [llength $residuals] 1 "residual lines"
    check_equal [lrange [lindex $residuals 0] 3 5] {c2 d2 ROUTE} "residual pair and reason"
    lassign [lsearch -inline -index 0 $final_lines wired] - wired signal
    check_equal $wired $signal "signal nets with wires in final.odb"
    check_equal [router_check [final_db $run]] 0 "router violations on final.odb"
} -broken {
    unblocked eco_single.spec
}

harness::finish
