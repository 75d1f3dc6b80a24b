# ECO gap tests

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]
tool_source abutfix eco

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

# Copy of the case configuration with the router's iterations capped
proc capped_config {iterations} {
    return [write_file [scratch capped_$iterations.config] "[read_file $::config]\ndroute_end_iter $iterations\n"]
}

# Repair a case in one round, keeping the work folder for the router's logs
proc repair_of {spec config} {
    set db [case_start $spec]
    if {[dict exists $::runs "$db $config"]} {
        return [dict get $::runs "$db $config"]
    }
    set out [scratch repair_[file tail [file dirname $db]]_[file rootname [file tail $config]]]
    file delete -force $out
    set ::env(ABUTFIX_KEEP_WORK) 1
    set code [catch {abutfix_run $out.log repair -config $config -db $db -out $out -rounds 1} result options]
    unset ::env(ABUTFIX_KEEP_WORK)
    if {$code} {
        return -options $options $result
    }
    set run [dict merge $result [dict create db $db out $out]]
    dict set ::runs "$db $config" $run
    return $run
}

proc output {run name} {
    set path [file join [dict get $run out] $name]
    if {![file exists $path]} {
        fail "the repair wrote no $name (see [dict get $run out].log)"
    }
    return $path
}

proc round_one {run} {
    set report [json::json2dict [read_file [output $run report.json]]]
    set rounds [dict get $report rounds]
    check_equal [llength $rounds] 1 "rounds in report.json"
    return [lindex $rounds 0]
}

proc field {round key} {
    if {![dict exists $round $key]} {
        fail "report.json round 1 has no $key (keys: [dict keys $round])"
    }
    return [dict get $round $key]
}

# Point a case at a copy of its spec without blockages
proc unblocked {spec} {
    set text "[read_file [case $spec]]\nset obstructions {}\n"
    redirect_case $spec [write_file [scratch [file rootname $spec].unblocked.spec] $text]
}

# Detailed routes in the ECO logs of the work folder, each as its list of {iteration violations}
# A route starts at iteration 0, so a take-back's route counts apart from the first. An iteration that the router
# skips (DRT-0200) counts too, with no violation figure, because the router reached it.
proc routes {run} {
    set work [file join [dict get $run out] work]
    set logs [lsort [glob -nocomplain -directory $work *.log]]
    set routes {}
    foreach log $logs {
        set route {}
        foreach line [split [read_file $log] \n] {
            if {[regexp {DRT-0195\] Start (\d+)(?:st|nd|rd|th) .*iteration} $line -> iteration]
                    || [regexp {DRT-0200\] Skipping iteration (\d+)} $line -> iteration]} {
                if {$iteration == 0 && [llength $route]} {
                    lappend routes $route
                    set route {}
                }
                lappend route [list $iteration ""]
            } elseif {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> violations] && [llength $route]} {
                lset route end 1 $violations
            }
        }
        if {[llength $route]} {
            lappend routes $route
        }
    }
    if {![llength $routes]} {
        fail "no detailed route iteration (DRT-0195) in the logs of $work"
    }
    return $routes
}

# Routing blockages of a DEF file as {layer shape...}, one for each LAYER statement of its BLOCKAGES section
proc def_blockages {path} {
    set text [read_file $path]
    set start [string first "\nBLOCKAGES " $text]
    if {$start < 0} {
        return {}
    }
    set end [string first "\nEND BLOCKAGES" $text $start]
    set found {}
    foreach statement [lrange [split [string range $text $start $end] ";"] 1 end] {
        set words [regexp -all -inline {\S+} $statement]
        if {[lrange $words 0 1] eq {- LAYER}} {
            lappend found [lrange $words 2 end]
        }
    }
    return [lsort $found]
}

proc obstructions {db} {
    set out [scratch obstructions_[incr ::obstruction_count].txt]
    openroad_run $out.log [case eco_gaps_obstructions.tcl] [list OBSTRUCTION_ARGS [list $db $out]]
    return [split [string trim [read_file $out]] \n]
}

# Count the router's violations on a database in a fresh session
proc router_check {db} {
    set report [scratch check_[incr ::check_count].rpt]
    openroad_run $report.log [case eco_check.tcl] [list ECO_CHECK_ARGS [list check $db $report $::layers]]
    set violations [regexp -all -line {^violation type:} [read_file $report]]
    progress "router check of [file tail [file dirname $db]]/[file tail $db]: $violations violations"
    return $violations
}

set cap 4

# The blocked move never routes clean, so only the cap can end the first route
# The cap is the last iteration, counted from 0, as the router's own -droute_end_iter is.
test iteration_cap {
    set run [repair_of eco_single.spec [capped_config $::cap]]
    check_equal [dict get $run status] 1 "exit status with a ROUTE weakpoint left"
    set routes [routes $run]
    set first [lindex $routes 0]
    set iterations [lmap step $first {lindex $step 0}]
    set counts [lsearch -all -inline -not [lmap step $first {lindex $step 1}] ""]
    progress "[llength $routes] detailed routes, the first through iterations $iterations\
        with [lindex $counts end] violations left"
    set expected {}
    for {set iteration 0} {$iteration <= $::cap} {incr iteration} {
        lappend expected $iteration
    }
    check_equal $iterations $expected "iterations of the first detailed route with droute_end_iter $::cap"
    check {[llength $counts] && [lindex $counts end] > 0} "violations after the first route's last iteration ({$counts})"

    # Check the report's figures of the first route against its log
    set reported [field [round_one $run] router_iterations]
    progress "router_iterations of round 1: {$reported}"
    check_equal $reported [join $counts ,] "router_iterations of round 1 against the first route's violations in the log"
    foreach route [lrange $routes 1 end] {
        set last [tcl::mathfunc::max {*}[lmap step $route {lindex $step 0}]]
        check {$last <= $::cap} "last iteration $last of a later detailed route, against the cap of $::cap"
    }
} -broken {
    wrap capped_config {iterations} {return [@ORIGINAL@ [expr {$iterations + 2}]]}
}

# The round reports the violations that caused the take-back, and none after it
test takeback_reports_cause {
    set run [repair_of eco_single.spec $::config]
    check_equal [dict get $run status] 1 "exit status with a ROUTE weakpoint left"
    set residuals [lrange [tsv_lines [output $run residuals.tsv]] 1 end]
    check_equal [lmap line $residuals {lrange $line 3 5}] {{c2 d2 ROUTE}} "residual pair and reason"
    set round [round_one $run]
    check_equal [field $round taken_back] 1 "windows taken back in round 1"
    set before [field $round router_violations]
    set left [field $round router_violations_left]
    progress "round 1: $before router violations after the first route, $left left"
    check {$before > 0} "router_violations of round 1 ($before), the violations that caused the take-back"
    check_equal $left 0 "router_violations_left of round 1"
    check_equal [router_check [output $run final.odb]] $left "router violations on final.odb against router_violations_left"
} -broken {
    unblocked eco_single.spec
}

# The start's via blockage must come through the ECO in both the DEF and the database
test blockages_kept {
    set run [repair_of eco_single.spec $::config]
    progress "the ECO ran [llength [routes $run]] detailed routes before it wrote final.def"
    set start_def [file join [file dirname [dict get $run db]] start.def]
    set expected [def_blockages $start_def]
    check {[llength $expected] > 0} "routing blockages in the start's DEF"
    set found [def_blockages [output $run final.def]]
    progress "routing blockages: start.def {$expected}, final.def {$found}"
    check_equal $found $expected "routing blockages of final.def against the start's"
    set start_obstructions [obstructions [dict get $run db]]
    check_equal [obstructions [output $run final.odb]] $start_obstructions "obstructions of final.odb against the start's"
} -broken {
    wrap output {run name} {
        set path [@ORIGINAL@ $run $name]
        if {$name ne "final.def"} {
            return $path
        }
        regsub {\nBLOCKAGES.*?\nEND BLOCKAGES} [read_file $path] "" text
        return [write_file [scratch final_without_blockages.def] $text]
    }
}

# The pin access analysis has no room on a small, full block, which is bad input
test full_block_refused {
    set db [case_start eco_gaps_full.spec]
    set message [refuses full_block $db repair -config $::config]
    check {[string match -nocase "*pin access*" $message]} "the error names the pin access analysis: {$message}"

    # Check that an existing, empty output folder stays as it was
    set out [scratch full_block_existing]
    file delete -force $out
    file mkdir $out
    set result [abutfix_run $out.log repair -config $::config -db $db -out $out]
    check_equal [dict get $result status] 2 "exit status with an existing output folder"
    check {[file isdirectory $out]} "the existing output folder $out is still there"
    set left [lsearch -all -inline -not -regexp [glob -nocomplain -tails -directory $out * .*] {^\.\.?$}]
    check_equal $left {} "files in the existing output folder"
} -broken {
    accepting_tool
}

# Windows that the stand-in router stops on
proc stopping_windows {} {
    return {g2}
}

# A batch that the router stops on is halved until the window that stops it is left out alone
# No layout is known on which the detailed router stops, so the ECO session is replaced by a stand-in that stops on
# any batch with a window of stopping_windows and routes every other batch clean.
test split_after_router_stop {
    set ::attempts {}
    stub abutfix::eco::Attempt {config in_db groups work label options} {
        set ids [lmap group $groups {dict get $group id}]
        lappend ::attempts [list $label [file tail $in_db] $ids]
        set stops [lmap id $ids {expr {$id in [stopping_windows] ? $id : [continue]}}]
        if {[llength $stops]} {
            return [dict create status stopped violations 0 violations_left 0 applied {} taken_back {} rerouted 0 \
                        nets {} steps {} iterations {} db "" def "" message "router stopped on $stops"]
        }
        return [dict create status clean violations 0 violations_left 0 applied $ids taken_back {} \
                    rerouted [llength $ids] nets $ids steps {detailed_route 1.0} iterations {{0}} \
                    db [file join $work $label.odb] def [file join $work $label.def]]
    }
    set groups [lmap id {g0 g1 g2 g3} {dict create id $id moves {} removes {} inserts {}}]
    set work [scratch split]
    set result [abutfix::eco::run {} [file join $work start.odb] $groups $work round1]
    foreach attempt $::attempts {
        progress "attempt [lindex $attempt 0] on [lindex $attempt 1]: [lindex $attempt 2]"
    }

    # Check each half's batch and the database that it starts from
    set expected [list {round1 start.odb {g0 g1 g2 g3}} {round1a start.odb {g0 g1}} {round1b round1a.odb {g2 g3}} \
                      {round1ba round1a.odb g2} {round1bb round1a.odb g3}]
    check_equal $::attempts $expected "ECO attempts as {label start windows}"

    # Check the merged result
    check_equal [dict get $result status] clean "status of the split batch"
    check_equal [dict get $result applied] {g0 g1 g3} "applied windows"
    check_equal [dict get $result dropped] {g2} "windows left out"
    check_equal [file tail [dict get $result db]] round1bb.odb "database of the last half"
    check_equal [dict get $result rerouted] 3 "rerouted nets over the halves"
} -broken {
    # Let the router finish every batch
    wrap stopping_windows {} {return {}}
}

harness::finish
