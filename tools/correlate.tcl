#!/usr/bin/env tclsh
# Timing correlation with signoff

package require Tcl 8.6

namespace eval correlate {
    variable repo [file normalize [file join [file dirname [info script]] ..]]
    variable usage "usage:
  tclsh tools/correlate.tcl tool -config FILE -db ODB -label LABEL -out DIR ?-threads N?
  tclsh tools/correlate.tcl compare -config FILE -tool DIR -signoff-start DIR -signoff-repair DIR -out DIR ?-limit NS?"
}

proc correlate::note {message} {
    puts "correlate: $message"
    flush stdout
}

proc correlate::read_text {path} {
    if {![file isfile $path]} {
        error "$path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc correlate::write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path.part w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.part $path
    return $path
}

# Scenes of a configuration as {mode corner role}, and its guard band
proc correlate::read_config {path} {
    set config [abutfix::config::read $path repair]
    set scenes {}
    foreach scene [abutfix::config::scenes $config] {
        lassign $scene mode corner
        lappend scenes [list $mode $corner [dict get $config corner $corner role]]
    }
    return [dict create config $config scenes $scenes guard [dict get $config guard_band_ns] \
                change_error [dict get $config change_error_ns]]
}

# Time every scene of one database in the tool's own scene sessions, with every endpoint's slack written
proc correlate::tool {options} {
    variable repo
    foreach key {-config -db -label -out} {
        if {![dict exists $options $key]} {
            error "tool needs $key"
        }
    }
    set db [file normalize [dict get $options -db]]
    if {![file isfile $db]} {
        error "database $db is missing"
    }
    set label [dict get $options -label]
    set work [file normalize [dict get $options -out]]
    set threads [expr {[dict exists $options -threads] ? [dict get $options -threads] : 4}]
    set read [read_config [dict get $options -config]]
    set config [dict get $read config]

    # Ask each scene for its endpoints
    set extra [dict create]
    foreach scene [dict get $read scenes] {
        lassign $scene mode corner
        dict set extra $mode/$corner endpoints [file join $work $label.$mode.$corner.endpoints]
    }
    file delete -force $work
    note "timing [llength [dict get $read scenes]] scenes of $db as $label on $threads threads"
    set jobs [abutfix::timing::jobs $config $db $work $label 0 $extra]
    set statuses [abutfix::run_jobs $jobs $threads]
    set timing [abutfix::timing::collect $config $work $label $statuses 0]
    dict for {scene summary} [dict get $timing scenes] {
        note "$label $scene setup WNS [dict get $summary setup_wns_ns] ns, hold WNS [dict get $summary hold_wns_ns] ns"
    }
    foreach path [dict values [dict map {scene fields} $extra {dict get $fields endpoints}]] {
        if {![file isfile $path]} {
            error "scene session wrote no $path"
        }
    }
}

# Endpoint slacks of the tool's dump: {KIND\tROLE\tPIN slack}, the worst where a key repeats
proc correlate::read_tool {path} {
    set slacks [dict create]
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        if {$line eq ""} {
            continue
        }
        set fields [split $line \t]
        lassign $fields kind role pin slack
        if {[llength $fields] != 4 || $kind ni {setup hold} || ![string is double -strict $slack]} {
            error "$path line $number is not KIND ROLE PIN SLACK: $line"
        }
        add_slack slacks $kind\t$role\t$pin $slack
    }
    return $slacks
}

# Endpoint slacks of a signoff scene's facts, and its own worst slacks
proc correlate::read_signoff {path} {
    set slacks [dict create]
    set worst [dict create]
    set ended 0
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            slack {
                lassign $fields - side role port slack pin
                if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
                    error "$path line $number is not a slack line: $line"
                }
                add_slack slacks [dict get {max setup min hold} $side]\t$role\t$pin $slack
            }
            worst {
                lassign $fields - side slack
                if {[llength $fields] != 3 || $side ni {max min} || ![string is double -strict $slack]} {
                    error "$path line $number is not a worst line: $line"
                }
                dict set worst [dict get {max setup min hold} $side] $slack
            }
            end {
                set ended 1
            }
        }
    }
    if {!$ended} {
        error "$path has no end line; signoff's timing session did not finish"
    }
    return [dict create slacks $slacks worst $worst]
}

proc correlate::add_slack {var key slack} {
    upvar 1 $var slacks
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
    }
}

# Folder of a signoff run's scene, found by mode and by the corner role that its script was given
proc correlate::signoff_scene {out mode role} {
    set found {}
    foreach script [glob -nocomplain -directory [file join $out timing $mode] */sta.tcl] {
        if {[regexp {"SIGNOFF_ROLE" "([a-z]+)"} [read_text $script] -> own] && $own eq $role} {
            lappend found [file dirname $script]
        }
    }
    if {[llength $found] != 1} {
        error "signoff run $out has [llength $found] scenes of mode $mode with a $role corner, not one"
    }
    return [lindex $found 0]
}

# Slacks of one kind as a dict, with an error where it has none
proc correlate::of_kind {slacks kind what} {
    set result [dict filter $slacks key $kind\t*]
    if {[dict size $result] == 0} {
        error "$what has no $kind endpoint"
    }
    return $result
}

proc correlate::worst {slacks} {
    return [tcl::mathfunc::min {*}[dict values $slacks]]
}

# Median, 95th percentile (nearest rank) and largest of a list of values
proc correlate::spread {values} {
    if {[llength $values] == 0} {
        return {- - -}
    }
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set median [lindex $sorted [expr {($count - 1) / 2}]]
    set p95 [lindex $sorted [expr {max(0, int(ceil(0.95 * $count)) - 1)}]]
    return [list $median $p95 [lindex $sorted end]]
}

proc correlate::ps {value {digits 1}} {
    if {$value eq "-"} {
        return -
    }
    return [format %.${digits}f [expr {$value * 1000.0}]]
}

# Compare the tool's and signoff's endpoint slacks on a start and a repair
# scenes is a list of {mode corner role}; tool holds LABEL/LABEL.MODE.CORNER.endpoints; each signoff folder is a run's --out.
# Returns the largest change error in ns within the guard band, with its scene, kind and endpoint.
proc correlate::compare {scenes guard tool_dir signoff_dirs out} {
    set tables [dict create start "" repair ""]
    set change_table ""
    set summary ""
    set band_error 0.0
    set band_where "-"
    foreach scene $scenes {
        lassign $scene mode corner role
        note "comparing $mode/$corner ($role)"
        set data [dict create]
        foreach label {start repair} {
            set tool_path [file join $tool_dir $label $label.$mode.$corner.endpoints]
            set signoff_path [file join [signoff_scene [dict get $signoff_dirs $label] $mode $role] sta.tsv]
            dict set data $label tool [read_tool $tool_path]
            set signoff [read_signoff $signoff_path]
            dict set data $label signoff [dict get $signoff slacks]
            dict set data $label signoff_worst [dict get $signoff worst]
            dict set data $label paths [list $tool_path $signoff_path]
        }

        foreach kind {setup hold} {
            set rows [dict create]
            foreach label {start repair} {
                lassign [dict get $data $label paths] tool_path signoff_path
                set own [of_kind [dict get $data $label tool] $kind $tool_path]
                set theirs [of_kind [dict get $data $label signoff] $kind $signoff_path]

                # Match endpoints one to one
                set missing [lmap key [dict keys $theirs] {expr {[dict exists $own $key] ? [continue] : $key}}]
                set extra [lmap key [dict keys $own] {expr {[dict exists $theirs $key] ? [continue] : $key}}]
                if {[llength $missing] || [llength $extra]} {
                    error "$label $mode/$corner $kind: [llength $missing] endpoints of signoff are not in the tool's\
                        dump ([join [lrange $missing 0 2] {, }]) and [llength $extra] of the tool's not in\
                        signoff's ([join [lrange $extra 0 2] {, }])"
                }

                # Check each dump against its own session's worst slack
                set stated [dict get $data $label signoff_worst $kind]
                if {abs([worst $theirs] - $stated) > 1e-5} {
                    error "$signoff_path: worst $kind slack $stated ns, but its endpoints' worst is [worst $theirs] ns"
                }
                set summary_path [file rootname $tool_path].summary
                set stated [dict get [read_text $summary_path] ${kind}_wns_ns]
                if {abs([worst $own] - $stated) > 1e-4} {
                    error "$summary_path: worst $kind slack $stated ns, but the dump's worst is [worst $own] ns"
                }

                dict set rows $label own $own
                dict set rows $label theirs $theirs
            }

            # Absolute differences on each database
            set line [list $mode/$corner $kind]
            foreach label {start repair} {
                set own [dict get $rows $label own]
                set theirs [dict get $rows $label theirs]
                set differences {}
                set table [dict get $tables $label]
                dict for {key slack} $theirs {
                    set difference [expr {[dict get $own $key] - $slack}]
                    lappend differences [expr {abs($difference)}]
                    append table [join [list $mode $corner $key [dict get $own $key] $slack [format %.6f $difference]] \t] \n
                }
                dict set tables $label $table
                set offset [expr {[worst $own] - [worst $theirs]}]
                lappend line [ps [worst $own]] [ps [worst $theirs]] [ps $offset] {*}[lmap value [spread $differences] {ps $value}]
            }

            # Change from start to repair, and its error within the guard band
            set start_own [dict get $rows start own]
            set start_theirs [dict get $rows start theirs]
            set limit_own [expr {[worst $start_own] + $guard}]
            set limit_theirs [expr {[worst $start_theirs] + $guard}]
            set errors {}
            set in_band 0
            set scene_band_error 0.0
            dict for {key slack} $start_theirs {
                if {![dict exists $rows repair theirs $key]} {
                    error "$mode/$corner $kind: endpoint [string map {\t " "} $key] is on the start and not on the repair"
                }
                set own_change [expr {[dict get $rows repair own $key] - [dict get $start_own $key]}]
                set their_change [expr {[dict get $rows repair theirs $key] - $slack}]
                set error [expr {abs($own_change - $their_change)}]
                lappend errors $error
                set band [expr {$slack <= $limit_theirs || [dict get $start_own $key] <= $limit_own}]
                if {$band} {
                    incr in_band
                    set scene_band_error [expr {max($scene_band_error, $error)}]
                    if {$error > $band_error} {
                        set band_error $error
                        set band_where "$mode/$corner $kind [lindex [split $key \t] 2]"
                    }
                }
                append change_table [join [list $mode $corner $key [format %.6f $own_change] [format %.6f $their_change] \
                                               [format %.6f $error] $band] \t] \n
            }
            if {[dict size [dict get $rows repair theirs]] != [dict size $start_theirs]} {
                error "$mode/$corner $kind: the repair has [dict size [dict get $rows repair theirs]] endpoints and the\
                    start [dict size $start_theirs]"
            }
            lappend line {*}[lmap value [spread $errors] {ps $value}] $in_band [ps $scene_band_error]
            append summary [join $line \t] \n
            note "$mode/$corner $kind: [dict size $start_theirs] endpoints, $in_band in the band,\
                change error [ps [lindex [spread $errors] 2]] ps at most, [ps $scene_band_error] ps in the band"
        }
    }

    # Write the tables and the summary
    set header [join {mode corner kind role endpoint tool_ns signoff_ns difference_ns} \t]
    foreach label {start repair} {
        write_text [file join $out $label.tsv] $header\n[dict get $tables $label]
    }
    write_text [file join $out change.tsv] \
        [join {mode corner kind role endpoint tool_change_ns signoff_change_ns error_ns in_band} \t]\n$change_table
    set columns {scene kind
        start_tool_wns_ps start_signoff_wns_ps start_offset_ps start_median_ps start_p95_ps start_max_ps
        repair_tool_wns_ps repair_signoff_wns_ps repair_offset_ps repair_median_ps repair_p95_ps repair_max_ps
        change_median_ps change_p95_ps change_max_ps band_endpoints band_max_ps}
    set text [join $columns \t]\n$summary
    append text "# largest change error within the guard band of [ps $guard] ps: [ps $band_error 3] ps ($band_where)\n"
    write_text [file join $out summary.tsv] $text
    return [list $band_error $band_where]
}

proc correlate::main {argv} {
    variable usage
    variable repo
    set command [lindex $argv 0]
    set options [lrange $argv 1 end]
    if {$command ni {tool compare} || [llength $options] % 2} {
        puts stderr $usage
        exit 2
    }
    uplevel #0 [list source [file join $repo abutfix abutfix.tcl]]
    abutfix::use config timing

    if {$command eq "tool"} {
        tool $options
        return
    }

    foreach key {-config -tool -signoff-start -signoff-repair -out} {
        if {![dict exists $options $key]} {
            puts stderr $usage
            exit 2
        }
    }
    set read [read_config [dict get $options -config]]
    set limit [expr {[dict exists $options -limit] ? [dict get $options -limit] : [dict get $read change_error]}]
    set status [judge [dict get $read scenes] [dict get $read guard] $limit [dict get $options -tool] \
                    [dict get $options -signoff-start] [dict get $options -signoff-repair] [dict get $options -out]]
    exit $status
}

# Compare, print the summary, and return 1 where the change error within the band is above the limit
proc correlate::judge {scenes guard limit tool signoff_start signoff_repair out} {
    lassign [compare $scenes $guard $tool [dict create start $signoff_start repair $signoff_repair] $out] error where
    puts [read_text [file join $out summary.tsv]]
    if {$error > $limit + 1e-9} {
        note "FAIL: change error [ps $error 3] ps within the band ($where) is above the limit of [ps $limit 3] ps"
        return 1
    }
    note "PASS: change error [ps $error 3] ps within the band ($where) is within the limit of [ps $limit 3] ps"
    return 0
}

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {[catch {correlate::main $argv} message]} {
        puts stderr "correlate: error: $message"
        exit 1
    }
}
