# Held nets trial on a kept repair round

# Run as: HELD_TRIAL_ARGS="CONFIG WORK OUT" openroad -no_init -no_splash -exit tools/held_nets_trial.tcl
# WORK is the work folder of a repair run with ABUTFIX_KEEP_WORK=1. The round-1 batch is routed again from its input
# without the left-out windows, once plainly and once with their nets and their paths' nets held, and the wires of
# both are compared net by net with the input's.

set here [file dirname [file normalize [info script]]]
source [file join $here .. abutfix abutfix.tcl]
abutfix::use config markers table layout solve timing eco repair

lassign $::env(HELD_TRIAL_ARGS) config_path work out
file mkdir $out
set abutfix::config [abutfix::config::read $config_path repair]
set threads [expr {[info exists ::env(HELD_TRIAL_THREADS)] ? $::env(HELD_TRIAL_THREADS) : 4}]
set abutfix::options [dict create threads $threads]

proc say {message} {
    puts "held_trial: $message"
    flush stdout
}

proc value_of {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : {}}]
}

proc write_list {path items} {
    set channel [open $path w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

# Read the round's batch and its input
set job [abutfix::read_job [file join $work round1.job]]
set groups [dict get $job groups]
# A kept work folder is renamed from the staging folder, so the input is taken from it by name
set in_db [file join $work [file tail [dict get $job in_db]]]
set round [abutfix::read_job [file join $work round1.result]]
set applied [dict get $round applied]
say "round 1: [llength $groups] windows, [llength $applied] applied, input $in_db"
read_db $in_db
set block [ord::get_db_block]

# Scene summaries of the input and of the round
proc summaries {work label} {
    set scenes [dict create]
    foreach scene [abutfix::config::scenes $abutfix::config] {
        lassign $scene mode corner
        dict set scenes $mode/$corner [abutfix::read_job [file join $work $label.$mode.$corner.summary]]
    }
    return [dict create scenes $scenes]
}
set start_timing [summaries $work start]
set round_timing [summaries $work round1]
dict set abutfix::repair::context block $block
dict set abutfix::repair::context start_timing $start_timing
dict set abutfix::repair::context start_lost [abutfix::repair::read_lost $work start]

# Name the windows on lost paths as the round's take-back does
set taken [abutfix::repair::take_back $round_timing $groups $applied $work round1]
set named [dict get $taken ids]
say "take-back names [llength $named] windows ([join $named { }]) at [join [dict get $taken scenes] {, }]"

# Nets of each window's moved cells
set window_nets [dict create]
set users [dict create]
set by_id [dict create]
foreach group $groups {
    set id [dict get $group id]
    dict set by_id $id $group
    set nets {}
    foreach move [dict get $group moves] {
        set nets [concat $nets [abutfix::layout::cell_nets [$block findInst [lindex $move 0]]]]
    }
    set nets [lsort -unique $nets]
    dict set window_nets $id $nets
    foreach net $nets {
        dict lappend users $net $id
    }
}

# Add every tenth applied window whose nets no other window shares, so that about a tenth of the batch is left out
# HELD_TRIAL_OFFSET starts the sample at another window.
set alone {}
foreach id [lsort -integer $applied] {
    if {$id in $named} {
        continue
    }
    set shared 0
    foreach net [dict get $window_nets $id] {
        if {[llength [dict get $users $net]] > 1} {
            set shared 1
        }
    }
    if {!$shared} {
        lappend alone $id
    }
}
set wanted [expr {max(0, round(0.1 * [llength $groups]) - [llength $named])}]
set step [expr {$wanted > 0 ? max(1, [llength $alone] / $wanted) : 0}]
set sampled {}
set offset [expr {[info exists ::env(HELD_TRIAL_OFFSET)] ? $::env(HELD_TRIAL_OFFSET) : 0}]
for {set index $offset} {$wanted > 0 && $index < [llength $alone] && [llength $sampled] < $wanted} {incr index $step} {
    lappend sampled [lindex $alone $index]
}
set left_out [concat $named $sampled]
say "[llength $alone] applied windows share no net; left out: [llength $named] named and [llength $sampled] sampled"

# Nets of the lost paths through the named windows
set path_nets [dict create]
set spread $abutfix::repair::rounding_ns
set lost [abutfix::repair::read_lost $work round1]
dict for {scene entries} $lost {
    set start [dict get $start_timing scenes $scene]
    set now [dict get $round_timing scenes $scene]
    foreach entry $entries {
        lassign $entry kind endpoint slack nets
        if {$slack >= [dict get $start ${kind}_wns_ns] - $spread && $slack >= 0} {
            continue
        }
        set through 0
        foreach id $named {
            foreach net [dict get $window_nets $id] {
                if {$net in [split $nets " "]} {
                    set through 1
                }
            }
        }
        if {$through} {
            foreach net [split $nets " "] {
                dict set path_nets $net 1
            }
        }
    }
}
say "lost paths through the named windows: [dict size $path_nets] nets"

# Worst setup path at func/slow through each left-out window's cells on the input
# HELD_TRIAL_PATHS=0 holds the windows' nets alone, and HELD_TRIAL_RUNS names the routes to run (plain held).
set with_paths [expr {[info exists ::env(HELD_TRIAL_PATHS)] ? $::env(HELD_TRIAL_PATHS) : 1}]
set run_names [expr {[info exists ::env(HELD_TRIAL_RUNS)] ? $::env(HELD_TRIAL_RUNS) : {plain held}}]
set scene_job [abutfix::read_job [file join $work start.func.slow.job]]
foreach library [dict get $scene_job libs] {
    read_liberty $library
}
set ::clock_tree_built 1
foreach sdc [dict get $scene_job sdcs] {
    read_sdc $sdc
}
source [dict get $scene_job rc_setup]
set_propagated_clock [all_clocks]
read_spef [abutfix::timing::spef_of $abutfix::config $work start func slow]
set_timing_derate -early [expr {1.0 - [dict get $scene_job derate]}]
set_timing_derate -late [expr {1.0 + [dict get $scene_job derate]}]
foreach id $left_out {
    foreach move [dict get $by_id $id moves] {
        set inst [sta::find_instance [lindex $move 0]]
        if {$inst eq "NULL" || $inst eq ""} {
            error "the timer has no instance [lindex $move 0]"
        }
        set pins [get_pins -of_objects $inst]
        set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                if {[$pin is_top_level_port]} {
                    continue
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    dict set path_nets [abutfix::timing::db_net $net] 1
                }
            }
        }
    }
}

# Held nets: the left-out windows' nets and the paths' nets, less those that the kept windows reroute
set kept [lmap group $groups {expr {[dict get $group id] in $left_out ? [continue] : $group}}]
set kept_nets {}
foreach group $kept {
    set kept_nets [concat $kept_nets [dict get $window_nets [dict get $group id]]]
}
set kept_nets [lsort -unique $kept_nets]
set window_held {}
foreach id $left_out {
    set window_held [concat $window_held [dict get $window_nets $id]]
}
set window_held [lsort -unique $window_held]
set hold [lsort -unique [concat $window_held [expr {$with_paths ? [dict keys $path_nets] : {}}]]]
set hold [lmap net $hold {
    set object [$block findNet $net]
    expr {$object eq "NULL" || [$object getWire] eq "NULL" || [$object isSpecial] ? [continue] : $net}
}]
set rerouted_anyway [lmap net $hold {expr {$net in $kept_nets ? $net : [continue]}}]
say "held list: [llength $hold] routed nets ([llength $window_held] on the left-out windows' cells),\
    [llength $rerouted_anyway] of them on kept windows' cells and rerouted all the same"
write_list [file join $out left_out.txt] $left_out
write_list [file join $out hold_nets.txt] $hold
write_list [file join $out window_nets.txt] $window_held

# Route the kept windows plainly and with the list held
set runs [dict create]
foreach {label options} [list plain {hold 0} held [list hold 0 hold_nets $hold]] {
    if {$label ni $run_names} {
        continue
    }
    set folder [file join $out $label]
    file delete -force $folder
    set start [abutfix::now]
    set result [abutfix::eco::run $abutfix::config $in_db $kept $folder $label {*}$options]
    dict set result seconds [format %.1f [expr {[abutfix::now] - $start}]]
    dict set runs $label $result
    say "$label: [dict get $result status], [dict get $result violations] router violations after the first route,\
        [dict get $result violations_left] left, [llength [dict get $result applied]] windows applied,\
        taken back {[dict get $result taken_back]}, [dict get $result seconds] s"
}

# Wire shapes of every signal net, by name
proc wires {db} {
    set facts [dict create]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    set database [odb::dbDatabase_create]
    odb::read_db $database $db
    foreach net [[[$database getChip] getBlock] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set shapes {}
        if {[$net getWire] ne "NULL"} {
            $iterator begin [$net getWire]
            while {[$iterator getNextPath $path]} {
                while {[$iterator getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    set kind [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
                    lappend shapes [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        dict set facts [$net getName] [lsort $shapes]
    }
    odb::dbDatabase_destroy $database
    return $facts
}

# Compare each run's wires with the input's
set input [wires $in_db]
set table {}
dict for {label result} $runs {
    set after [wires [dict get $result db]]
    set rerouted [dict get $result nets]
    set changed {}
    dict for {net shapes} $input {
        if {![dict exists $after $net] || [dict get $after $net] ne $shapes} {
            lappend changed $net
        }
    }
    set held_changed [lmap net $hold {expr {$net in $changed ? $net : [continue]}}]
    set window_changed [lmap net $window_held {expr {$net in $changed ? $net : [continue]}}]
    set other [lmap net $changed {expr {$net in $rerouted || $net in $hold ? [continue] : $net}}]
    set rerouted_changed [lmap net $rerouted {expr {$net in $changed ? $net : [continue]}}]
    write_list [file join $out $label.changed.txt] $changed
    write_list [file join $out $label.other.txt] $other
    set line [dict create run $label held_nets [llength [value_of $result held_nets]] \
                  list_kept [expr {[llength $hold] - [llength $held_changed]}] list [llength $hold] \
                  window_kept [expr {[llength $window_held] - [llength $window_changed]}] window [llength $window_held] \
                  rerouted [llength $rerouted] rerouted_changed [llength $rerouted_changed] other_changed [llength $other] \
                  violations [dict get $result violations] violations_left [dict get $result violations_left] \
                  iterations [join [lindex [dict get $result iterations] 0] ,] \
                  steps [abutfix::eco::step_totals [dict get $result steps]] seconds [dict get $result seconds] \
                  db [dict get $result db] def [dict get $result def]]
    lappend table $line
    say "$label: listed nets with their input wires [dict get $line list_kept] of [llength $hold],\
        window nets [dict get $line window_kept] of [llength $window_held], rerouted nets [llength $rerouted]\
        ([llength $rerouted_changed] changed), other nets changed [llength $other]"
}
abutfix::write_job [file join $out summary.txt] $table
say "summary in [file join $out summary.txt]"
