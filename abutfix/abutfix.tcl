# abutfix entry point

namespace eval abutfix {
    variable home
    if {[info exists ::env(ABUTFIX_HOME)]} {
        set home [file normalize $::env(ABUTFIX_HOME)]
    } else {
        set home [file dirname [file dirname [file normalize [info script]]]]
    }
    variable options [dict create]
    variable config [dict create]
    variable staging ""
    variable commands {characterize check repair replay reroute _scene _eco _access}
    variable finished {}
}

proc abutfix::fail {message} {
    return -code error -errorcode {ABUTFIX INPUT} $message
}

proc abutfix::bar_failed {message} {
    return -code error -errorcode {ABUTFIX BAR} $message
}

proc abutfix::note {message} {
    puts "abutfix: $message"
    flush stdout
}

proc abutfix::use {args} {
    variable home
    foreach name $args {
        set path [file join $home abutfix $name.tcl]
        if {![file exists $path]} {
            error "$path is missing from the installation"
        }
        uplevel #0 [list source $path]
    }
}

proc abutfix::sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

proc abutfix::now {} {
    return [expr {[clock milliseconds] / 1000.0}]
}

# Run a step and set the caller's variable to its seconds
proc abutfix::timed {seconds_var body} {
    upvar 1 $seconds_var seconds
    set start [now]
    catch {uplevel 1 $body} result options
    set seconds [format %.1f [expr {[now] - $start}]]
    return -options $options $result
}

# Command line
proc abutfix::parse_args {words} {
    variable commands
    if {[llength $words] == 0} {
        fail "no command given; expected one of [join [lrange $commands 0 4] {, }]"
    }
    set command [lindex $words 0]
    if {$command ni $commands} {
        fail "unknown command '$command'; expected one of [join [lrange $commands 0 4] {, }]"
    }
    set options [dict create command $command rounds 3 minutes 120]
    set takes_value {-config config -db db -out out -changes changes -nets nets -rounds rounds -minutes minutes
        -threads threads -job job}
    set rest [lrange $words 1 end]
    while {[llength $rest] > 0} {
        set flag [lindex $rest 0]
        if {![dict exists $takes_value $flag]} {
            fail "unknown option '$flag'"
        }
        if {[llength $rest] < 2} {
            fail "option $flag needs a value"
        }
        dict set options [dict get $takes_value $flag] [lindex $rest 1]
        set rest [lrange $rest 2 end]
    }

    # Check what each command needs
    if {[string match _* $command]} {
        if {![dict exists $options job]} {
            fail "$command needs -job"
        }
        return $options
    }
    if {![dict exists $options config]} {
        fail "option -config is required"
    }
    set needs [dict create characterize {} check {db out} repair {db out} \
                   replay {db out changes} reroute {db out changes}]
    foreach key [dict get $needs $command] {
        if {![dict exists $options $key]} {
            fail "$command needs option -$key"
        }
    }
    set rounds [dict get $options rounds]
    if {![string is integer -strict $rounds] || $rounds < 1 || $rounds > 5} {
        fail "option -rounds must be an integer from 1 to 5, not '$rounds'"
    }
    set minutes [dict get $options minutes]
    if {![regexp {^([0-9]+\.?[0-9]*|\.[0-9]+)$} $minutes] || $minutes <= 0} {
        fail "option -minutes must be a positive number, not '$minutes'"
    }
    if {[dict exists $options threads]} {
        set threads [dict get $options threads]
        if {![string is integer -strict $threads] || $threads < 1} {
            fail "option -threads must be a positive integer, not '$threads'"
        }
    }
    foreach key {db changes nets} {
        if {[dict exists $options $key]} {
            set path [file normalize [dict get $options $key]]
            if {![file isfile $path]} {
                fail "-$key file $path does not exist"
            }
            dict set options $key $path
        }
    }
    if {[dict exists $options out]} {
        set out [file normalize [dict get $options out]]
        if {[file exists $out] && (![file isdirectory $out] || [llength [glob -nocomplain -directory $out *]] > 0)} {
            fail "output folder $out exists and is not empty"
        }
        dict set options out $out
    }
    return $options
}

# Staging folder
proc abutfix::stage_open {} {
    variable options
    variable staging
    set out [dict get $options out]
    set staging [file join [file dirname $out] .[file tail $out].staging]

    # Refuse a staging folder that a live run still owns
    set owner [file join $staging owner]
    if {[file exists $owner]} {
        set channel [open $owner]
        set pid [string trim [read $channel]]
        close $channel
        if {[string is integer -strict $pid] && [file exists /proc/$pid]} {
            set staging ""
            fail "output folder $out is being written by another abutfix run (process $pid)"
        }
    }
    file delete -force $staging
    file mkdir $staging
    set channel [open $owner w]
    puts $channel [pid]
    close $channel
    return $staging
}

proc abutfix::stage_path {name} {
    variable staging
    return [file join $staging $name]
}

proc abutfix::stage_commit {keep} {
    variable options
    variable staging
    set out [dict get $options out]

    # Move the results, and drop the work files that no one reads
    set work [file join $staging work]
    if {!$keep && [file isdirectory $work]} {
        file delete -force $work
    }
    file delete [file join $staging owner]
    if {[file isdirectory $out]} {
        file delete $out
    }
    file rename $staging $out
    set staging ""
    note "results are in $out"
}

proc abutfix::stage_drop {} {
    variable staging
    if {$staging ne "" && [file isdirectory $staging]} {
        if {[info exists ::env(ABUTFIX_KEEP_STAGING)]} {
            puts stderr "abutfix: work files kept in $staging"
        } else {
            file delete -force $staging
        }
    }
    set staging ""
}

# Child processes
# A job is {label command log}. Up to limit jobs run at once, each with its
# output copied to its log. Returns a dictionary from label to exit status.
proc abutfix::run_jobs {jobs {limit 0}} {
    variable finished
    if {$limit < 1} {
        set limit [threads]
    }
    set pending $jobs
    set running 0
    set finished {}
    set results [dict create]
    while {[llength $pending] > 0 || $running > 0} {
        while {$running < $limit && [llength $pending] > 0} {
            lassign [lindex $pending 0] label command log
            set pending [lrange $pending 1 end]
            set log_channel [open $log w]
            if {[catch {open |[concat $command [list 2>@1]] r} channel]} {
                close $log_channel
                dict set results $label 127
                note "$label could not start: $channel"
                continue
            }
            fconfigure $channel -blocking 0 -translation binary
            fconfigure $log_channel -translation binary
            fileevent $channel readable [list abutfix::job_event $channel $log_channel $label [now]]
            incr running
        }
        if {$running == 0} {
            break
        }
        vwait abutfix::finished
        foreach entry $finished {
            lassign $entry label status seconds
            dict set results $label $status
            incr running -1
            if {$status == 0} {
                note "$label done in $seconds s"
            } else {
                note "$label failed with status $status after $seconds s"
            }
        }
        set finished {}
    }
    return $results
}

proc abutfix::job_event {channel log_channel label start} {
    puts -nonewline $log_channel [read $channel]
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    set status 0
    if {[catch {close $channel} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            set status [lindex $code 2]
        } elseif {[lindex $code 0] eq "CHILDKILLED"} {
            set status 128
        } elseif {[lindex $code 0] ne "NONE"} {
            set status 1
        }
    }
    close $log_channel
    lappend abutfix::finished [list $label $status [format %.0f [expr {[now] - $start}]]]
}

# Command of a child openroad session that runs one internal job
proc abutfix::child {command job_path} {
    variable home
    return [list env ABUTFIX_HOME=$home ABUTFIX_ARGS=$command\n-job\n$job_path\n \
                openroad -no_init -no_splash -exit [file join $home abutfix abutfix.tcl]]
}

proc abutfix::write_job {path job} {
    set channel [open $path w]
    puts $channel $job
    close $channel
    return $path
}

proc abutfix::read_job {path} {
    set channel [open $path]
    set job [read $channel]
    close $channel
    return $job
}

# Threads
proc abutfix::threads {} {
    variable options
    variable config
    if {[dict exists $options threads]} {
        return [dict get $options threads]
    }
    return [dict get $config threads]
}

proc abutfix::main {} {
    variable options
    variable config

    set words [split [string trimright [expr {[info exists ::env(ABUTFIX_ARGS)] ? $::env(ABUTFIX_ARGS) : ""}] \n] \n]
    if {$words eq {{}}} {
        set words {}
    }
    set options [parse_args $words]
    set command [dict get $options command]

    # Child sessions
    if {$command eq "_scene"} {
        use config timing
        abutfix::timing::scene_main [dict get $options job]
        return
    }
    if {$command eq "_eco"} {
        use config layout eco
        abutfix::eco::child_main [dict get $options job]
        return
    }
    if {$command eq "_access"} {
        use layout
        abutfix::layout::access_main [dict get $options job]
        return
    }

    use config
    set config [abutfix::config::read [dict get $options config] $command]
    set_thread_count [threads]

    if {$command eq "characterize"} {
        use table characterize
        abutfix::characterize::run $config $options
        return
    }
    use table markers solve layout timing eco repair
    abutfix::repair::$command
}

# Run only when started by bin/abutfix, so that tests can source this file
if {[info exists ::env(ABUTFIX_ARGS)]} {
    set abutfix::status 0
    if {[catch {abutfix::main} abutfix::message abutfix::error_options]} {
        set abutfix::code [dict get $abutfix::error_options -errorcode]
        abutfix::stage_drop
        switch -glob -- $abutfix::code {
            {ABUTFIX INPUT*} - {ABUTFIX TABLE*} {
                puts stderr "abutfix: error: $abutfix::message"
                set abutfix::status 2
            }
            {ABUTFIX BAR*} {
                puts stderr "abutfix: failed: $abutfix::message"
                set abutfix::status 1
            }
            default {
                puts stderr "abutfix: internal error: $abutfix::message"
                puts stderr [dict get $abutfix::error_options -errorinfo]
                set abutfix::status 3
            }
        }
    }
    exit $abutfix::status
}
