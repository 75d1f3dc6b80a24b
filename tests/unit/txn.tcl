# Round transaction test helpers

set runs {}

# Builder of the cases, which a test file may name before it sources this file
if {[info commands case_builder] eq ""} {
    proc case_builder {} {
        return txn_case.tcl
    }
}

# Build a case from its spec once, and reuse it while the spec and the builder stay the same
proc case_start {name} {
    set spec [case txn_$name.spec]
    set builder [case [case_builder]]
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

# Copy of a case configuration with some keys set to other values, or removed where the value is empty
proc config_of {name label settings} {
    set path [case txn_$name.config]
    if {![llength $settings]} {
        return $path
    }
    set lines {}
    foreach line [split [string trimright [read_file $path] \n] \n] {
        if {![dict exists $settings [lindex $line 0]]} {
            lappend lines $line
        }
    }
    dict for {key value} $settings {
        if {$value ne ""} {
            lappend lines "$key $value"
        }
    }
    return [write_file [scratch $label.config] "[join $lines \n]\n"]
}

# Repair a case once for each label, with configuration settings and command options
proc repair_of {name label {settings {}} {options {}}} {
    if {[dict exists $::runs $label]} {
        return [dict get $::runs $label]
    }
    set db [case_start $name]
    set out [scratch repair_$label]
    file delete -force $out
    set config [config_of $name $label $settings]
    progress "repairing the $name case as $label [join $options { }]"
    set result [abutfix_run $out.log repair -config $config -db $db -out $out {*}$options]
    set run [dict merge $result [dict create name $name label $label db $db out $out config $config]]
    if {[dict get $run status] ni {0 1}} {
        fail "repair $label of the $name case exited with [dict get $run status], see $out.log"
    }
    dict set ::runs $label $run
    return $run
}

proc output {run file} {
    set path [file join [dict get $run out] $file]
    if {![file exists $path]} {
        fail "repair [dict get $run label] wrote no $file (see [dict get $run out].log)"
    }
    return $path
}

proc report {run} {
    return [json::json2dict [read_file [output $run report.json]]]
}

proc residuals {run} {
    return [lrange [tsv_lines [output $run residuals.tsv]] 1 end]
}

# Value at a key path of a dictionary, or fail naming what is missing
proc field {value path what} {
    if {![dict exists $value {*}$path]} {
        fail "$what has no [join $path .]"
    }
    return [dict get $value {*}$path]
}

proc number {value what} {
    if {![string is double -strict $value]} {
        fail "$what is not a number: {$value}"
    }
    return $value
}

proc rounds_of {run} {
    return [field [report $run] rounds "report.json of [dict get $run label]"]
}

proc round_of {run index} {
    set rounds [rounds_of $run]
    if {[llength $rounds] < $index} {
        fail "report.json of [dict get $run label] has [llength $rounds] rounds, not $index"
    }
    return [lindex $rounds [expr {$index - 1}]]
}

# Judged routes of a round, each checked for the fields that the run report gives them
proc routes_of {run index} {
    set round [round_of $run $index]
    set routes [field $round routes "round $index of [dict get $run label]"]
    set number 0
    foreach route $routes {
        incr number
        foreach key {route windows applied named named_timing named_coupled named_rules scenes worst_loss_ns} {
            field $route $key "route $number of round $index of [dict get $run label]"
        }
    }
    progress "[dict get $run label] round $index routes: [join [lmap route $routes {
        format {route %s windows %s named %s (timing %s coupled %s rules %s) loss %s ns at {%s}} [dict get $route route] \
            [dict get $route windows] [dict get $route named] [dict get $route named_timing] \
            [dict get $route named_coupled] [dict get $route named_rules] [dict get $route worst_loss_ns] \
            [dict get $route scenes]
    }] {; }]"
    return $routes
}

proc outcome_of {run index} {
    set round [round_of $run $index]
    set outcome [field $round outcome "round $index of [dict get $run label]"]
    set reason [field $round outcome_reason "round $index of [dict get $run label]"]
    progress "[dict get $run label] round $index: $outcome ($reason)"
    return [list $outcome $reason]
}

proc final_database {run} {
    set database [field [report $run] {final database} "report.json of [dict get $run label]"]
    set round [field $database round "final.database of [dict get $run label]"]
    set reason [field $database reason "final.database of [dict get $run label]"]
    progress "[dict get $run label]: final database of round $round ($reason)"
    return [list $round $reason]
}

# Placement of the instances of a database as name to {orient x y}, fill included where asked
proc placement_of {db {with_fill 0}} {
    set placement [dict create]
    foreach line [dump $db] {
        lassign $line kind name - orient x y - fill
        if {$kind eq "inst" && ($with_fill || !$fill)} {
            dict set placement $name [list $orient $x $y]
        }
    }
    return $placement
}

# Cells whose place differs between the start and the final database
proc moved_cells {run} {
    set start [placement_of [dict get $run db]]
    set final [placement_of [output $run final.odb]]
    set moved {}
    dict for {name place} $start {
        if {![dict exists $final $name] || [dict get $final $name] ne $place} {
            lappend moved $name
        }
    }
    progress "[dict get $run label]: cells moved in final.odb {[lsort $moved]}"
    return [lsort $moved]
}

# Residual line of a weakpoint, or fail
proc residual_of {run left right} {
    foreach line [residuals $run] {
        lassign $line - - - line_left line_right reason detail
        if {$line_left eq $left && $line_right eq $right} {
            progress "[dict get $run label] residual $left|$right: $reason ($detail)"
            return [list $reason $detail]
        }
    }
    fail "residuals.tsv of [dict get $run label] has no line for $left|$right"
}

# A TIMING detail lists each state tried with its round, its moves and the loss it showed
proc check_timing_detail {detail round cell} {
    check {[regexp "\\mr$round\\M\[^;\]*\\m$cell\\M" $detail]} "the detail names round $round and the move of $cell ({$detail})"
    check {[regexp {[-+]?[0-9]+(\.[0-9]+)? ps} $detail]} "the detail gives the loss in ps ({$detail})"
}
