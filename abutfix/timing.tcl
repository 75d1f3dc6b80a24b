# Scene timing

namespace eval abutfix::timing {}

# Jobs that time every scene of a database, one child session a scene
proc abutfix::timing::jobs {config db work label {with_cells 1}} {
    file mkdir $work
    set jobs {}
    foreach scene [abutfix::config::scenes $config] {
        lassign $scene mode corner
        set corner_info [dict get $config corner $corner]
        set spef ""
        if {[dict exists $config spef $corner] && $label eq "start"} {
            set spef [dict get $config spef $corner]
        }
        set prefix [file join $work $label.$mode.$corner]
        set job [dict create db $db mode $mode corner $corner libs [dict get $corner_info libs] \
                     sdcs [dict get $config mode $mode] rc_setup [dict get $config rc_setup] \
                     rcx_rules [dict get $config rcx_rules] spef $spef derate [dict get $config derate] \
                     prefix $prefix with_cells $with_cells]
        abutfix::write_job $prefix.job $job
        lappend jobs [list "timing $label $mode/$corner" [abutfix::child _scene $prefix.job] $prefix.log]
    }
    return $jobs
}

# Gather the scenes of a label
# Returns {scenes {MODE/CORNER summary} cells {inst {setup hold}} clock_nets
# {net 1} sinks {net {inst ...}}}, with slacks in ns, worst over the scenes.
proc abutfix::timing::collect {config work label statuses {with_cells 1}} {
    set result [dict create scenes {} cells {} clock_nets {} sinks {}]
    set sinks [dict create]
    array set seen {}
    foreach scene [abutfix::config::scenes $config] {
        lassign $scene mode corner
        set prefix [file join $work $label.$mode.$corner]
        if {[dict get $statuses "timing $label $mode/$corner"] != 0 || ![file exists $prefix.summary]} {
            error "timing of $label at $mode/$corner failed; see $prefix.log"
        }
        dict set result scenes $mode/$corner [abutfix::read_job $prefix.summary]
        if {!$with_cells} {
            continue
        }
        set channel [open $prefix.cells]
        foreach line [split [read $channel] \n] {
            if {$line eq ""} {
                continue
            }
            lassign [split $line \t] inst setup hold
            if {[dict exists $result cells $inst]} {
                lassign [dict get $result cells $inst] old_setup old_hold
                set setup [expr {min($setup, $old_setup)}]
                set hold [expr {min($hold, $old_hold)}]
            }
            dict set result cells $inst [list $setup $hold]
        }
        close $channel
        set channel [open $prefix.clock]
        foreach line [split [read $channel] \n] {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                net {
                    dict set result clock_nets [lindex $fields 1] 1
                }
                sink {
                    lassign $fields - inst net
                    if {![info exists seen($net,$inst)]} {
                        set seen($net,$inst) 1
                        dict lappend sinks $net $inst
                    }
                }
            }
        }
        close $channel
    }
    dict set result sinks $sinks
    return $result
}

proc abutfix::timing::run {config db work label {with_cells 1}} {
    set statuses [abutfix::run_jobs [jobs $config $db $work $label $with_cells]]
    return [collect $config $work $label $statuses $with_cells]
}

# One scene, in a child session
proc abutfix::timing::scene_main {job_path} {
    set job [abutfix::read_job $job_path]
    set prefix [dict get $job prefix]

    read_db [dict get $job db]
    foreach library [dict get $job libs] {
        read_liberty $library
    }
    # Tell the SDC that the tree is built, since some create their mux clocks only then
    set ::clock_tree_built 1

    # Read the SDC and note any derate it sets, in files it sources too
    set ::abutfix_derated 0
    rename ::set_timing_derate ::abutfix_set_timing_derate
    proc ::set_timing_derate {args} {
        set ::abutfix_derated 1
        uplevel 1 [list ::abutfix_set_timing_derate {*}$args]
    }
    foreach sdc [dict get $job sdcs] {
        read_sdc $sdc
    }
    rename ::set_timing_derate {}
    rename ::abutfix_set_timing_derate ::set_timing_derate
    set derated $::abutfix_derated
    source [dict get $job rc_setup]
    set_propagated_clock [all_clocks]

    # Parasitics, from the flow's SPEF or extracted here
    if {[dict get $job spef] ne ""} {
        read_spef [dict get $job spef]
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file [dict get $job rcx_rules]
        write_spef $prefix.spef
        read_spef $prefix.spef
    }

    # Apply the derate only where the SDC sets none
    if {!$derated} {
        set derate [dict get $job derate]
        set_timing_derate -early [expr {1.0 - $derate}]
        set_timing_derate -late [expr {1.0 + $derate}]
    }

    # Scene figures in ns
    set summary [dict create \
        setup_wns_ns [ns [sta::worst_slack_cmd max]] \
        setup_tns_ns [ns [sta::total_negative_slack_cmd max]] \
        hold_wns_ns [ns [sta::worst_slack_cmd min]] \
        hold_tns_ns [ns [sta::total_negative_slack_cmd min]] \
        derate_from_sdc $derated]
    puts "abutfix: [dict get $job mode]/[dict get $job corner] $summary"

    # Worst slack of each pin
    if {[dict get $job with_cells]} {
        array set pin_setup {}
        array set pin_hold {}
        foreach inst [get_cells *] {
            set inst_name [get_full_name $inst]
            foreach pin [get_pins -of_objects $inst] {
                set max [get_property $pin slack_max]
                set min [get_property $pin slack_min]
                set key $inst_name\t[get_property $pin lib_pin_name]
                if {[string is double -strict $max] && abs($max) < 1e20} {
                    set pin_setup($key) [sta::time_ui_sta $max]
                }
                if {[string is double -strict $min] && abs($min) < 1e20} {
                    set pin_hold($key) [sta::time_ui_sta $min]
                }
            }
        }

        # Worst slack of each signal net over all its pins
        # A moved cell's nets are rerouted whole, so every path through any pin of those nets can lose.
        set block [ord::get_db_block]
        array set cell_setup {}
        array set cell_hold {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set keys [lmap iterm [$net getITerms] {
                string cat [[$iterm getInst] getName] \t [[$iterm getMTerm] getName]
            }]
            set setup 1e30
            set hold 1e30
            foreach key $keys {
                if {[info exists pin_setup($key)]} {
                    set setup [expr {min($setup, $pin_setup($key))}]
                }
                if {[info exists pin_hold($key)]} {
                    set hold [expr {min($hold, $pin_hold($key))}]
                }
            }
            foreach key $keys {
                set inst_name [lindex [split $key \t] 0]
                if {![info exists cell_setup($inst_name)] || $setup < $cell_setup($inst_name)} {
                    set cell_setup($inst_name) $setup
                }
                if {![info exists cell_hold($inst_name)] || $hold < $cell_hold($inst_name)} {
                    set cell_hold($inst_name) $hold
                }
            }
        }

        # Write each cell's worst slack over the nets on its pins
        set channel [open $prefix.cells.part w]
        foreach inst_name [lsort [array names cell_setup]] {
            set setup $cell_setup($inst_name)
            set hold $cell_hold($inst_name)
            if {$setup < 1e20 || $hold < 1e20} {
                puts $channel [join [list $inst_name [ns $setup] [ns $hold]] \t]
            }
        }
        close $channel
        file rename -force $prefix.cells.part $prefix.cells

        # Clock network and the sinks of each leaf net
        set channel [open $prefix.clock.part w]
        foreach net [sta::find_all_clk_nets] {
            puts $channel "net\t[$net getName]"
        }
        foreach pin [all_registers -clock_pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                puts $channel "sink\t[get_full_name [get_cells -of_objects $pin]]\t[get_full_name $net]"
            }
        }
        close $channel
        file rename -force $prefix.clock.part $prefix.clock
    }
    abutfix::write_job $prefix.summary $summary
}

proc abutfix::timing::ns {seconds} {
    if {abs($seconds) >= 1e20} {
        return 1e30
    }
    return [format %.4f [expr {$seconds * 1e9}]]
}

# Penalty of moving each cell, and whether it is critical
# A cell below the guard band costs its shortfall in ns. A register's clock pin
# sits on a leaf net that the ECO reroutes whole, so it also carries the
# shortfall of every other sink of that net.
proc abutfix::timing::penalties {timing guard} {
    set own [dict create]
    dict for {inst slacks} [dict get $timing cells] {
        lassign $slacks setup hold
        set shortfall [expr {max(0.0, $guard - $setup) + max(0.0, $guard - $hold)}]
        if {$shortfall > 0} {
            dict set own $inst $shortfall
        }
    }
    set result $own
    dict for {net sinks} [dict get $timing sinks] {
        set total 0.0
        foreach sink $sinks {
            if {[dict exists $own $sink]} {
                set total [expr {$total + [dict get $own $sink]}]
            }
        }
        if {$total == 0} {
            continue
        }
        foreach sink $sinks {
            dict set result $sink [expr {max([dict exists $result $sink] ? [dict get $result $sink] : 0.0, $total)}]
        }
    }
    return $result
}

# Drivers of the clock network's nets
proc abutfix::timing::clock_cells {block timing} {
    set cells [dict create]
    dict for {net_name -} [dict get $timing clock_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set cells [[$iterm getInst] getName] 1
            }
        }
    }
    return $cells
}
