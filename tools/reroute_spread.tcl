#!/usr/bin/env tclsh
# Reroute spread from scene timing and signoff

package require Tcl 8.6
package require json

set usage "usage: tclsh tools/reroute_spread.tcl -start TSV -reroute TSV -start-signoff DIR -reroute-signoff DIR\
\[-corners {ROLE LABEL ...}\]"
set options [dict create -corners {slow SS typical TT fast FF}]
if {[llength $argv] % 2} {
    puts stderr $usage
    exit 2
}
foreach {key value} $argv {
    if {$key ni {-start -reroute -start-signoff -reroute-signoff -corners}} {
        puts stderr $usage
        exit 2
    }
    dict set options $key $value
}
foreach key {-start -reroute -start-signoff -reroute-signoff} {
    if {![dict exists $options $key]} {
        puts stderr $usage
        exit 2
    }
}
set corners [dict get $options -corners]
set fields {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns}

proc fail {message} {
    puts stderr "reroute_spread: error: $message"
    exit 1
}

proc read_text {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Read tools/scene_timing.tcl's table as {scene {role R field value ...}}
proc scene_table {path} {
    set lines [split [string trim [read_text $path]] \n]
    set header [split [lindex $lines 0] \t]
    if {$header ne [list scene role {*}$::fields]} {
        fail "$path does not start with the header of tools/scene_timing.tcl"
    }
    set table [dict create]
    foreach line [lrange $lines 1 end] {
        set values [split $line \t]
        if {[llength $values] != [llength $header]} {
            fail "$path: cannot read the line '$line'"
        }
        set row [dict create]
        foreach name [lrange $header 1 end] value [lrange $values 1 end] {
            if {$name ne "role" && ![string is double -strict $value]} {
                fail "$path: $name of [lindex $values 0] is not a number ($value)"
            }
            dict set row $name $value
        }
        dict set table [lindex $values 0] $row
    }
    if {[dict size $table] == 0} {
        fail "$path holds no scene"
    }
    return $table
}

# Worst and total slack of one scene from signoff's report.json, read as tools/compare_bars.tcl reads them
set kinds(setup) {setup output_setup recovery gating_setup}
set kinds(hold) {hold output_hold removal gating_hold}
proc signoff_slack {folder label} {
    set path [file join $folder report.json]
    if {[catch {json::json2dict [read_text $path]} report]} {
        fail "cannot read $path: $report"
    }
    if {![dict exists $report checks slack]} {
        fail "$path has no slack check"
    }
    set check [dict get $report checks slack]
    set items [dict create]
    foreach item [dict get $check items] {
        if {[dict get $item status] eq "error"} {
            fail "$path: slack/[dict get $item name] could not run: [dict get $item text]"
        }
        dict set items [dict get $item name] $item
    }
    set result [dict create]
    foreach side {setup hold} {
        set figure [string map {/ _} "${side}_slack_${label}_ns"]
        if {![dict exists $check figures $figure value]} {
            fail "$path has no figure $figure"
        }
        dict set result ${side}_wns_ns [dict get $check figures $figure value]
        set total 0.0
        set seen 0
        foreach kind $::kinds($side) {
            if {![dict exists $items $kind/$label]} {
                continue
            }
            incr seen
            set item [dict get $items $kind/$label]
            if {[dict get $item status] eq "pass"} {
                continue
            }
            if {![regexp {endpoints miss, by ([-0-9.e+]+) ns in all} [dict get $item text] -> missed]} {
                fail "$path: cannot read slack/$kind/$label: [dict get $item text]"
            }
            set total [expr {$total - $missed}]
        }
        if {!$seen} {
            fail "$path: the slack check has no $side item for $label"
        }
        dict set result ${side}_tns_ns $total
    }
    return $result
}

set start [scene_table [dict get $options -start]]
set reroute [scene_table [dict get $options -reroute]]
if {[lsort [dict keys $start]] ne [lsort [dict keys $reroute]]} {
    fail "the start and the reroute were timed at different scenes"
}

# Compare each figure of each scene, a loss being the start's slack less the reroute's
puts [format "%-18s %-14s %10s %10s %9s   %13s %10s %9s" scene figure "tool start" reroute loss \
          "signoff start" reroute loss]
set worst(tool) {0.0 none}
set worst(signoff) {0.0 none}
dict for {scene row} $start {
    lassign [split $scene /] mode corner
    set role [dict get $row role]
    if {![dict exists $corners $role]} {
        fail "no signoff corner is given for the role $role of $scene"
    }
    set label $mode/[dict get $corners $role]
    set judged(start) [signoff_slack [dict get $options -start-signoff] $label]
    set judged(reroute) [signoff_slack [dict get $options -reroute-signoff] $label]
    foreach field $::fields {
        set tool_start [dict get $row $field]
        set tool_reroute [dict get $reroute $scene $field]
        set signoff_start [dict get $judged(start) $field]
        set signoff_reroute [dict get $judged(reroute) $field]
        set loss(tool) [expr {$tool_start - $tool_reroute}]
        set loss(signoff) [expr {$signoff_start - $signoff_reroute}]
        foreach source {tool signoff} {
            if {$loss($source) > [lindex $worst($source) 0]} {
                set worst($source) [list $loss($source) "$field at $scene"]
            }
        }
        puts [format "%-18s %-14s %10.4f %10.4f %+9.4f   %13.6f %10.6f %+9.6f" $scene $field $tool_start $tool_reroute \
                  $loss(tool) $signoff_start $signoff_reroute $loss(signoff)]
    }
}

# Round the tool's largest loss up to 0.1 ps, after taking off what the four-place figures leave of float error
lassign $worst(tool) largest where
set spread [format %.4f [expr {ceil($largest * 1e4 - 1e-6) / 1e4}]]
puts [format "reroute_spread: tool's largest loss %.4f ns (%s), so reroute_spread_ns %s" $largest $where $spread]
lassign $worst(signoff) largest where
puts [format "reroute_spread: signoff's largest loss %.6f ns (%s)" $largest $where]
