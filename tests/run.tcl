#!/usr/bin/env tclsh
# abutfix test runner
#
# Usage: tclsh tests/run.tcl ?-j JOBS? ?-broken? ?-only PATTERN? ?-limit SECONDS? ?FILE_STEM ...?

set repo [file normalize [file join [file dirname [info script]] ..]]
set unit [file join $repo tests unit]
set build [file join $repo build tests]

# Time limits in seconds
# Each is about three times the file's time on a machine loaded to twice its cores; at 300 s, ihp, full_drc and
# rounds_rules timed out under such a load.
set default_limit 600
set limits {
    cli 1800
    eco 1200
    eco_checks 900
    eco_gaps 1200
    full_drc 900
    ihp 900
    packed 900
    repair 2700
    rounds 1200
    rounds_judge 1500
    rounds_rules 900
    timing 900
    timing_predict 900
}

# Options
set jobs 3
set broken 0
set only "*"
set stems {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set argument [lindex $argv $index]
    switch -- $argument {
        -j {set jobs [lindex $argv [incr index]]}
        -broken {set broken 1}
        -only {set only [lindex $argv [incr index]]}
        -limit {set forced_limit [lindex $argv [incr index]]}
        default {lappend stems [file rootname [file tail $argument]]}
    }
}

set files {}
foreach path [lsort [glob -nocomplain -directory $unit *.test]] {
    set stem [file rootname [file tail $path]]
    if {[llength $stems] && $stem ni $stems} {
        continue
    }
    lappend files $path
}
foreach stem $stems {
    if {![file exists [file join $unit $stem.test]]} {
        puts "no such test file: tests/unit/$stem.test"
        exit 2
    }
}

# Read the list of known misses
set expected {}
set expected_path [file join $repo tests expected_failures.txt]
if {[file exists $expected_path]} {
    set channel [open $expected_path r]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        regexp {^(\S+)\s+(.*)$} $line -> name reason
        dict set expected $name $reason
    }
    close $channel
}

file mkdir $build

# Start the longest files first, so that the ECO files do not start last and set the run's length. Their times
# come from the last run in this build folder, or else from their limits.
set seconds_path [file join $build seconds.tsv]
set last_seconds {}
if {[file exists $seconds_path]} {
    set channel [open $seconds_path r]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
            dict set last_seconds {*}$line
        }
    }
    close $channel
}
proc expected_seconds {path} {
    global last_seconds limits default_limit
    set stem [file rootname [file tail $path]]
    if {[dict exists $last_seconds $stem]} {
        return [dict get $last_seconds $stem]
    }
    return [expr {[dict exists $limits $stem] ? [dict get $limits $stem] : $default_limit}]
}
set files [lsort -command {apply {{a b} {
    expr {[expected_seconds $b] - [expected_seconds $a]}
}}} $files]

# Wait for another run that uses the same build folder, because the tests share its files
set lock [file join $build run.lock]
set waiting 0
set empty 0
while {[catch {open $lock {WRONLY CREAT EXCL}} channel]} {
    set reader [open $lock r]
    set owner [string trim [read $reader]]
    close $reader
    if {$owner eq "" && [incr empty] < 5} {
        after 1000
        continue
    }
    if {$owner eq "" || ![file exists /proc/$owner]} {
        file delete $lock
        continue
    }
    if {!$waiting} {
        puts "waiting for the test run of process $owner, which uses [file join build tests]"
        flush stdout
        set waiting 1
    }
    after 10000
}
puts $channel [pid]
close $channel

set passed 0
set failed {}
set expected_seen {}
set fixed_now {}
set running 0
set queue $files
set begin [clock seconds]

if {$broken} {
    puts "broken inputs: every test must fail on its own broken input"
}
puts "[llength $files] test files, $jobs jobs, logs in [file join build tests]"
flush stdout

proc verdict {line} {
    global passed failed expected expected_seen fixed_now broken
    if {[regexp {^PASS (\S+)} $line -> name]} {
        incr passed
        if {!$broken && [dict exists $expected $name]} {
            lappend fixed_now $name
        }
        puts $line
    } elseif {[regexp {^FAIL (\S+?):? (.*)$} $line -> name reason] || [regexp {^FAIL (\S+)$} $line -> name]} {
        if {!$broken && [dict exists $expected $name]} {
            lappend expected_seen $name
            puts "$line  \[known miss\]"
        } else {
            lappend failed $line
            puts $line
        }
    }
}

proc launch {} {
    global queue running jobs limits default_limit build broken only
    while {$running < $jobs && [llength $queue]} {
        set queue [lassign $queue path]
        set stem [file rootname [file tail $path]]
        set limit [expr {[dict exists $limits $stem] ? [dict get $limits $stem] : $default_limit}]
        if {[info exists ::forced_limit]} {
            set limit $::forced_limit
        }
        set ::env(ABUTFIX_TEST_BROKEN) $broken
        set ::env(ABUTFIX_TEST_ONLY) $only
        set log [open [file join $build $stem.log] w]
        set channel [open |[list timeout -k 10 $limit tclsh $path 2>@1] r]
        fconfigure $channel -blocking 0 -buffering line
        fileevent $channel readable [list collect $channel $stem $log $limit]
        dict set ::state $channel [dict create ended 0 start [clock seconds]]
        incr running
        puts "start $stem (limit $limit s, [llength $queue] files waiting)"
        flush stdout
    }
    if {$running == 0 && [llength $queue] == 0} {
        set ::done 1
    }
}

# Count a file that crashes, runs out of time or stops early as one more failed test
proc collect {channel stem log limit} {
    global running failed
    if {[gets $channel line] >= 0} {
        puts $log $line
        flush $log
        if {[string match "PASS *" $line] || [string match "FAIL *" $line]} {
            verdict $line
        } elseif {[string match "... *" $line]} {
            puts "  $stem $line"
        } elseif {[string match "END *" $line]} {
            dict set ::state $channel ended 1
        }
        flush stdout
        return
    }
    if {![eof $channel]} {
        return
    }

    # Judge how the file ended
    fconfigure $channel -blocking 1
    set status 0
    if {[catch {close $channel} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            set status [lindex $code 2]
        } else {
            set status -1
        }
    }
    close $log
    set ended [dict get $::state $channel ended]
    if {$status == 124 || $status == 137} {
        verdict "FAIL $stem.file: time-out after $limit s"
    } elseif {$status != 0} {
        verdict "FAIL $stem.file: exit status $status (see build/tests/$stem.log)"
    } elseif {!$ended} {
        verdict "FAIL $stem.file: stopped before its end (see build/tests/$stem.log)"
    }
    set elapsed [expr {[clock seconds] - [dict get $::state $channel start]}]
    dict set ::elapsed $stem $elapsed
    puts "end $stem ($elapsed s, [expr {$running - 1}] files running, [llength $::queue] waiting)"
    flush stdout
    incr running -1
    launch
}

set state {}
set elapsed {}
launch
if {![info exists done]} {
    vwait done
}

# Summary
if {[llength $expected_seen]} {
    puts "\nknown misses (listed in tests/expected_failures.txt and in the README's known issues):"
    foreach name $expected_seen {
        puts "  $name: [dict get $expected $name]"
    }
}
if {[llength $fixed_now]} {
    puts "\nlisted as known misses but now passing (take them off the list):"
    foreach name $fixed_now {
        puts "  $name"
    }
}
if {[llength $failed]} {
    puts "\nfailures:"
    foreach line $failed {
        puts "  $line"
    }
}

# Keep each file's time for the order of the next run. A run of some files updates only theirs.
if {!$broken && $only eq "*"} {
    set channel [open $seconds_path w]
    dict for {stem seconds} [dict merge $last_seconds $elapsed] {
        puts $channel "$stem $seconds"
    }
    close $channel
}
file delete $lock
puts ""
puts "[llength $files] test files in [expr {[clock seconds] - $begin}] s with $jobs jobs"
puts "$passed passed, [expr {[llength $failed] + [llength $expected_seen]}] failed, of which [llength $expected_seen] known misses"

# A listed miss does not fail the run; an unlisted failure, or a listed miss that now passes, does
exit [expr {[llength $failed] + [llength $fixed_now] > 0}]
