#!/usr/bin/env tclsh
# Scene timing of a database

package require Tcl 8.6

set usage "usage: tclsh tools/scene_timing.tcl -config CFG -db ODB -work DIR -out TSV \[-label NAME\] \[-threads N\]"
set options [dict create -label scene -threads 4]
if {[llength $argv] % 2} {
    puts stderr $usage
    exit 2
}
foreach {key value} $argv {
    if {$key ni {-config -db -work -out -label -threads}} {
        puts stderr $usage
        exit 2
    }
    dict set options $key $value
}
foreach key {-config -db -work -out} {
    if {![dict exists $options $key]} {
        puts stderr $usage
        exit 2
    }
}
set db [file normalize [dict get $options -db]]
if {![file isfile $db]} {
    puts stderr "scene_timing: error: $db does not exist"
    exit 2
}

# Load the tool's configuration and timing as the unit tests do
source [file join [file dirname [file normalize [info script]]] .. abutfix abutfix.tcl]
abutfix::use config timing
if {[catch {abutfix::config::read [dict get $options -config] reroute} config]} {
    puts stderr "scene_timing: error: $config"
    exit 2
}

# Time every scene in its own session, as the repair times its start
# The label "start" makes a scene read the configuration's SPEF where one is given, so name any other database
# otherwise.
set work [file normalize [dict get $options -work]]
file delete -force $work
set label [dict get $options -label]
puts "scene_timing: timing $db at [llength [abutfix::config::scenes $config]] scenes in $work"
flush stdout
set statuses [abutfix::run_jobs [abutfix::timing::jobs $config $db $work $label 0] [dict get $options -threads]]
if {[catch {abutfix::timing::collect $config $work $label $statuses 0} timing]} {
    puts stderr "scene_timing: error: $timing"
    exit 1
}

# Write each scene's worst and total slack
set fields {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns}
set channel [open [dict get $options -out] w]
puts $channel [join [list scene role {*}$fields] \t]
foreach scene [abutfix::config::scenes $config] {
    lassign $scene mode corner
    set summary [dict get $timing scenes $mode/$corner]
    set values [lmap field $fields { dict get $summary $field }]
    puts $channel [join [list $mode/$corner [dict get $config corner $corner role] {*}$values] \t]
    puts [format "scene_timing: %-18s setup WNS %8s TNS %8s  hold WNS %8s TNS %8s ns" $mode/$corner {*}$values]
}
close $channel
puts "scene_timing: wrote [dict get $options -out]"
