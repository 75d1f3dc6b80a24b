# Scene timing

namespace eval abutfix::timing {}

# Jobs that time every scene of a database, one child session a scene
# extra maps MODE/CORNER to further job fields: watch (a file of pins to report), limits (setup and hold slack
# below which endpoints and their paths are listed), relative_limits (the same, counted above the session's own worst
# slack), or moves and spef for a prediction.
proc abutfix::timing::jobs {config db work label {with_cells 1} {extra {}}} {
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
        if {[dict exists $extra $mode/$corner]} {
            set job [dict merge $job [dict get $extra $mode/$corner]]
        }
        abutfix::write_job $prefix.job $job
        lappend jobs [list "timing $label $mode/$corner" [abutfix::child _scene $prefix.job] $prefix.log]
    }
    return $jobs
}

# Parasitics that a label's scene session read or wrote
proc abutfix::timing::spef_of {config work label mode corner} {
    if {[dict exists $config spef $corner] && $label eq "start"} {
        return [dict get $config spef $corner]
    }
    return [file join $work $label.$mode.$corner].spef
}

# Gather the scenes of a label
# Returns {scenes {MODE/CORNER summary} cells {inst {setup hold}} scene_cells {MODE/CORNER {inst {setup hold}}}
# clock_nets {net 1} sinks {net {inst ...}}}, with slacks in ns; cells holds the worst over the scenes.
proc abutfix::timing::collect {config work label statuses {with_cells 1}} {
    set result [dict create scenes {} cells {} scene_cells {} clock_nets {} sinks {}]
    set sinks [dict create]
    array set seen {}
    foreach scene [abutfix::config::scenes $config] {
        lassign $scene mode corner
        set prefix [file join $work $label.$mode.$corner]
        if {[file exists $prefix.sdc_error]} {
            set channel [open $prefix.sdc_error]
            set message [string trim [read $channel]]
            close $channel

            # Take the reader's own words from the log, since the error itself carries only its code
            if {[file exists $prefix.log]} {
                set channel [open $prefix.log]
                foreach line [split [read $channel] \n] {
                    if {[string match {\[ERROR *} $line]} {
                        append message " ($line)"
                    }
                }
                close $channel
            }
            abutfix::fail "constraints of mode $mode cannot be read: $message"
        }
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
            dict set result scene_cells $mode/$corner $inst [list $setup $hold]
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
    # Leave a bad SDC's message for the parent, which reports it as an input error
    foreach sdc [dict get $job sdcs] {
        if {[catch {read_sdc $sdc} message]} {
            set channel [open $prefix.sdc_error w]
            puts $channel "$sdc: $message"
            close $channel
            error "reading $sdc failed: $message"
        }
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

    if {[dict exists $job moves]} {
        predict_scene $job $summary
        return
    }

    # Slack of the watched pins and the paths below the limits
    if {[dict exists $job watch]} {
        set channel [open [dict get $job watch]]
        set keys [lmap line [split [string trim [read $channel]] \n] {
            expr {$line eq "" ? [continue] : $line}
        }]
        close $channel
        write_slacks $prefix.watch $keys [pin_slacks $keys]
    }
    if {[dict exists $job limits] || [dict exists $job relative_limits]} {
        lost_paths [expr {[dict exists $job limits] ? [dict get $job limits] : {}}] $prefix.lost \
            [expr {[dict exists $job relative_limits] ? [dict get $job relative_limits] : {}}] $summary
    }

    # Worst slack of each pin
    if {[dict get $job with_cells]} {
        array set pin_setup {}
        array set pin_hold {}
        foreach inst [get_cells *] {
            set inst_name [db_inst $inst]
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
                puts $channel "sink\t[db_inst [get_cells -of_objects $pin]]\t[db_net $net]"
            }
        }
        close $channel
        file rename -force $prefix.clock.part $prefix.clock
    }
    abutfix::write_job $prefix.summary $summary
}

# Batch prediction at one scene
# Every net on a moved pin is estimated from placement before and after the moves, and the difference is the
# predicted change at each pin, added to the slack measured with the extracted parasitics. A register on a moved
# clock net is watched on all its pins, so that the latency change of its leaf net shows at its data pins too.
proc abutfix::timing::predict_scene {job summary} {
    set prefix [dict get $job prefix]
    set block [ord::get_db_block]

    # Watch the pins of the nets on moved pins
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set kinds [dict create]
    set groups [dict create]
    foreach move [dict get $job moves] {
        lassign $move id name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "moved instance $name is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set clock [dict exists $clock_nets [$net getName]]
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set key [$other_inst getName]\t[[$other getMTerm] getName]
                set kind [expr {[$other isOutputSignal] ? "driver" : "sink"}]
                if {![dict exists $kinds $key] || $kind eq "sink"} {
                    dict set kinds $key $kind
                }
                dict set groups $key $id 1
                if {!$clock || $kind ne "sink"} {
                    continue
                }
                foreach register_pin [$other_inst getITerms] {
                    set register_key [$other_inst getName]\t[[$register_pin getMTerm] getName]
                    if {![dict exists $kinds $register_key]} {
                        dict set kinds $register_key register
                    }
                    dict set groups $register_key $id 1
                }
            }
        }
    }
    set keys [dict keys $kinds]

    # Measure, estimate, move and estimate again
    set measured [pin_slacks $keys]
    estimate_parasitics -placement
    set before [pin_slacks $keys]
    set to_odb {N R0 FN MY FS MX S R180}
    foreach move [dict get $job moves] {
        lassign $move id name orient x y
        set inst [$block findInst $name]
        $inst setOrient [dict get $to_odb $orient]
        $inst setLocation $x $y
    }
    estimate_parasitics -placement
    set after [pin_slacks $keys]

    # Write each pin's measured slack and predicted change
    set worst_setup [dict get $summary setup_wns_ns]
    set worst_hold [dict get $summary hold_wns_ns]
    set channel [open $prefix.predict.part w]
    foreach key $keys {
        set fields [list $key [dict get $kinds $key] [join [dict keys [dict get $groups $key]] ,]]
        foreach index {0 1} {
            set slack [lindex [dict get $measured $key] $index]
            set old [lindex [dict get $before $key] $index]
            set new [lindex [dict get $after $key] $index]
            if {$slack eq "-" || $old eq "-" || $new eq "-"} {
                lappend fields - -
                continue
            }
            set change [expr {$new - $old}]
            lappend fields $slack [format %.5f $change]
            if {$index == 0} {
                set worst_setup [expr {min($worst_setup, $slack + $change)}]
            } else {
                set worst_hold [expr {min($worst_hold, $slack + $change)}]
            }
        }
        puts $channel [join $fields \t]
    }
    close $channel
    file rename -force $prefix.predict.part $prefix.predict
    dict set summary predicted_setup_wns_ns [format %.4f $worst_setup]
    dict set summary predicted_hold_wns_ns [format %.4f $worst_hold]
    puts "abutfix: predicted [llength $keys] pins of [llength [dict get $job moves]] moves,\
        setup WNS $worst_setup ns, hold WNS $worst_hold ns"
    abutfix::write_job $prefix.summary $summary
}

# Setup and hold slack in ns of pins given as "instance<tab>pin", with - where a pin is not timed
proc abutfix::timing::pin_slacks {keys} {
    set result [dict create]
    foreach key $keys {
        lassign [split $key \t] inst_name pin_name
        set values {- -}
        set inst [sta::find_instance $inst_name]
        if {$inst ne "NULL" && $inst ne ""} {
            set pin [$inst find_pin $pin_name]
            if {$pin ne "NULL" && $pin ne ""} {
                set values {}
                foreach property {slack_max slack_min} {
                    set value [get_property $pin $property]
                    if {[string is double -strict $value] && abs($value) < 1e20} {
                        lappend values [ns [sta::time_ui_sta $value]]
                    } else {
                        lappend values -
                    }
                }
            }
        }
        dict set result $key $values
    }
    return $result
}

proc abutfix::timing::write_slacks {path keys slacks} {
    set channel [open $path.part w]
    foreach key $keys {
        puts $channel [join [concat [list $key] [dict get $slacks $key]] \t]
    }
    close $channel
    file rename -force $path.part $path
}

# Endpoints below the limits, each with the nets of its worst path
# The nets include the clock leaf nets of the launching and capturing registers, whose latency the ECO can change,
# and every net of the launch and capture clock paths from the clock source, whose coupling to rerouted nets can
# change it too. A line is KIND ENDPOINT SLACK NETS CAPTURE_NETS COMMON_NETS, where CAPTURE_NETS lie only on the
# capture clock side (its clock path and the capturing register's leaf net), COMMON_NETS on both the launch and the
# capture side, and the rest of NETS on the data path or its launch clock path.
# A relative limit is added to the scene's worst slack of its kind, and where both are given the higher one holds.
proc abutfix::timing::lost_paths {limits path {relative {}} {summary {}}} {
    foreach kind {setup hold} {
        if {![dict exists $relative $kind]} {
            continue
        }
        set worst [dict get $summary ${kind}_wns_ns]
        if {$worst >= 1e20} {
            continue
        }
        set limit [expr {$worst + [dict get $relative $kind]}]
        if {[dict exists $limits $kind]} {
            set limit [expr {max($limit, [dict get $limits $kind])}]
        }
        dict set limits $kind $limit
    }

    set register_nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set register_nets [db_inst [get_cells -of_objects $pin]] [db_net $net]
        }
    }
    set channel [open $path.part w]
    foreach {kind delay} {setup max hold min} {
        if {![dict exists $limits $kind]} {
            continue
        }
        set limit [sta::time_sta_ui [expr {[dict get $limits $kind] * 1e-9}]]
        foreach end [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 500 -endpoint_path_count 1] {
            set launch [dict create]
            set capture [dict create]
            set data_pins [[$end path] pins]
            set end_inst [expr {[[$end pin] is_top_level_port] ? "" : [db_inst [get_cells -of_objects [$end pin]]]}]
            set clock_pins {}
            set clock_path [$end target_clk_path]
            if {$clock_path ni {NULL {}}} {
                set clock_pins [$clock_path pins]
            }
            foreach side {launch capture} pins [list $data_pins $clock_pins] {
                foreach pin $pins {
                    if {[$pin is_top_level_port]} {
                        continue
                    }
                    set net [get_nets -quiet -of_objects $pin]
                    if {$net ne ""} {
                        dict set $side [db_net $net] 1
                    }
                    set inst_name [db_inst [get_cells -of_objects $pin]]
                    if {[dict exists $register_nets $inst_name]} {
                        # The endpoint's register is captured, every other register on the data path launches
                        set leaf_side [expr {$side eq "launch" && $inst_name eq $end_inst ? "capture" : $side}]
                        dict set $leaf_side [dict get $register_nets $inst_name] 1
                    }
                }
            }
            set nets [dict merge $launch $capture]
            set capture_only {}
            set common {}
            foreach net [dict keys $capture] {
                if {[dict exists $launch $net]} {
                    lappend common $net
                } else {
                    lappend capture_only $net
                }
            }
            puts $channel [join [list $kind [get_full_name [$end pin]] [ns [$end slack]] [join [dict keys $nets] " "] \
                                     [join $capture_only " "] [join $common " "]] \t]
        }
    }
    close $channel
    file rename -force $path.part $path
}

# Coupling capacitance in fF between each of NETS and every net beside it, read from a SPEF file
# Returns {net {neighbour fF ...} ...}, with neighbours named without escapes. A coupling node on an instance pin
# counts for the net on that pin.
proc abutfix::timing::couplings {path nets} {
    if {![file exists $path]} {
        error "no parasitics $path to read coupling from"
    }
    set wanted [dict create]
    foreach net $nets {
        dict set wanted [string map {\\ {}} $net] $net
    }

    # Read the name map, the pins of every net and the coupling lines of the wanted nets
    # List reads drop the SPEF's escapes, so names are compared bare.
    set names [dict create]
    set pin_nets [dict create]
    set found [dict create]
    set scale ""
    set net_name ""
    set current ""
    set section ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        switch -glob -- $line {
            {\*NAME_MAP*} {set section names}
            {\*PORTS*} {set section ""}
            {\*C_UNIT *} {
                lassign $line - value unit
                set scale [expr {$value * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
            }
            {\*D_NET *} {
                set net_name [lindex $line 1]
                if {[dict exists $names $net_name]} {
                    set net_name [dict get $names $net_name]
                }
                set current [expr {[dict exists $wanted $net_name] ? [dict get $wanted $net_name] : ""}]
                set section ""
            }
            {\*CONN*} {set section conn}
            {\*CAP*} {set section cap}
            {\*RES*} - {\*END*} {set section ""}
            default {
                if {$section eq "cap" && $current ne ""} {
                    if {[llength $line] == 4} {
                        lassign $line - first second value
                        dict lappend found $current $first $second $value
                    }
                } elseif {$section eq "conn" && [string match {\*I *} $line]} {
                    dict set pin_nets [lindex $line 1] $net_name
                } elseif {$section eq "names" && [llength $line] == 2} {
                    dict set names {*}$line
                }
            }
        }
    }
    close $channel
    if {$scale eq ""} {
        error "parasitics $path give no *C_UNIT"
    }

    # Name the other end of each capacitor and sum by neighbour
    set result [dict create]
    dict for {net entries} $found {
        set bare [string map {\\ {}} $net]
        set sums [dict create]
        foreach {first second value} $entries {
            set ends {}
            foreach node [list $first $second] {
                if {[dict exists $pin_nets $node]} {
                    lappend ends [dict get $pin_nets $node]
                } else {
                    set owner [lindex [split $node :] 0]
                    lappend ends [expr {[dict exists $names $owner] ? [dict get $names $owner] : $owner}]
                }
            }
            set other [expr {[lindex $ends 0] eq $bare ? [lindex $ends 1] : [lindex $ends 0]}]
            set sum [expr {[dict exists $sums $other] ? [dict get $sums $other] : 0.0}]
            dict set sums $other [expr {$sum + $value * $scale}]
        }
        dict set result $net $sums
    }
    return $result
}

# Database names of a timer's instance or net
# The timer unescapes bus brackets (a\[3\] becomes a[3]), so its names never key the database's cells or nets.
proc abutfix::timing::db_inst {inst} {
    return [[sta::sta_to_db_inst $inst] getName]
}

proc abutfix::timing::db_net {net} {
    return [[sta::sta_to_db_net $net] getName]
}

proc abutfix::timing::ns {seconds} {
    if {abs($seconds) >= 1e20} {
        return 1e30
    }
    return [format %.4f [expr {$seconds * 1e9}]]
}

# Each cell's setup and hold margin in ns, from the scenes of timing against the start's worst slacks in reference
# Without a reference, the margin is the cell's own worst slack over the scenes.
proc abutfix::timing::margins {timing reference} {
    if {$reference eq ""} {
        return [dict get $timing cells]
    }
    if {![dict exists $timing scene_cells] || [dict size [dict get $timing scene_cells]] == 0} {
        error "the timing has no slacks by scene to count the guard band from the start's worst slack"
    }
    set result [dict create]
    dict for {scene cells} [dict get $timing scene_cells] {
        if {![dict exists $reference scenes $scene]} {
            error "the reference timing has no scene $scene"
        }
        set start [dict get $reference scenes $scene]
        set setup_ref [expr {max([dict get $start setup_wns_ns], 0.0)}]
        set hold_ref [expr {max([dict get $start hold_wns_ns], 0.0)}]
        dict for {inst slacks} $cells {
            lassign $slacks setup hold
            set setup [expr {$setup - $setup_ref}]
            set hold [expr {$hold - $hold_ref}]
            if {[dict exists $result $inst]} {
                lassign [dict get $result $inst] old_setup old_hold
                set setup [expr {min($setup, $old_setup)}]
                set hold [expr {min($hold, $old_hold)}]
            }
            dict set result $inst [list $setup $hold]
        }
    }
    return $result
}

# Penalty of moving each cell, and whether it is critical
# A cell below the guard band costs its shortfall in ns. A register's clock pin
# sits on a leaf net that the ECO reroutes whole, so it also carries the
# shortfall of every other sink of that net.
# With the start's timing as reference, the band is counted from each scene's worst slack at the start (zero where
# the start fails), since the timing bar allows no loss of worst slack however large it is: a cell's margin is the
# least, over the scenes, of its slack less that reference, for setup and for hold.
proc abutfix::timing::penalties {timing guard {reference {}}} {
    set own [dict create]
    dict for {inst slacks} [margins $timing $reference] {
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
