# Take-back of windows whose rerouted nets run beside a lost path

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]
tool_source abutfix config layout timing repair

proc read_config {path} {
    set here [pwd]
    cd $::harness::repo
    set code [catch {abutfix::config::read $path repair} result options]
    cd $here
    return -options $options $result
}

# Build the clock tree case once, and reuse it while its spec and the builder stay the same
proc tree_case {} {
    set spec [case timing_takeback_tree.spec]
    set builder [case timing_predict_case.tcl]
    set key [string range [exec sha256sum << "[read_file $spec][read_file $builder]"] 0 15]
    set folder [scratch tree_$key]
    set db [file join $folder start.odb]
    if {[file exists $db]} {
        return $db
    }
    progress "building the clock tree case into [file tail $folder]"
    file delete -force $folder.build
    file mkdir $folder.build
    openroad_run $folder.build/build.log $builder [list CASE_SPEC $spec CASE_OUT $folder.build]
    file delete -force $folder
    file rename $folder.build $folder
    return $db
}

# Lost paths of the tree case's start at every scene, with limits that list every endpoint
proc tree_lost {} {
    if {[info exists ::tree_lost]} {
        return $::tree_lost
    }
    set abutfix::config [read_config [case timing_takeback_tree.config]]
    set work [scratch tree_work]
    file delete -force $work
    progress "timing the clock tree case at every scene"
    set jobs [abutfix::timing::jobs $abutfix::config [tree_case] $work start 1 \
                  [abutfix::repair::scene_fields limits {setup 1.0 hold 1.0}]]
    abutfix::timing::collect $abutfix::config $work start [abutfix::run_jobs $jobs]
    set ::tree_lost [abutfix::repair::read_lost $work start]
    return $::tree_lost
}

# Nets of the listed hold path to an endpoint at a scene
proc hold_path_nets {lost scene endpoint} {
    foreach entry [dict get $lost $scene] {
        lassign $entry kind name slack nets
        if {$kind eq "hold" && $name eq $endpoint} {
            return [split $nets " "]
        }
    }
    fail "no hold path to $endpoint listed at $scene"
}

# The hold path to a register lists every net of its capture clock path, the trunk that carries no register included
test capture_clock_path_listed {
    set lost [tree_lost]
    foreach scene [dict keys $lost] {
        set nets [hold_path_nets $lost $scene capture/D]
        progress "$scene: hold path to capture/D lists [lsort $nets]"
        foreach net {q_launch clk_launch clk_root clk_capture clk_trunk} {
            check {$net in $nets} "net $net on the hold path to capture/D at $scene"
        }
    }
} -broken {
    # List only the launch side and the registers' leaf nets, as before the capture clock path was read
    wrap tree_lost {} {
        set lost [@ORIGINAL@]
        dict for {scene entries} $lost {
            dict set lost $scene [lmap entry $entries {
                lreplace $entry 3 3 [join [lsearch -all -inline -not -exact [split [lindex $entry 3] " "] clk_trunk] " "]
            }]
        }
        return $lost
    }
}

# Take back the round of a coupling case, with the database's cells and nets given by the case
# The case's round.tcl may name its scene, func/fast by default.
proc coupling_take_back {work {spread 0.0} {error 0.0}} {
    set scene func/fast
    source [file join $work round.tcl]
    lassign [split $scene /] mode corner
    set abutfix::config [dict create mode [dict create $mode {}] corner [dict create $corner {}] \
                             reroute_spread_ns $spread change_error_ns $error]
    dict set abutfix::repair::context start_lost [abutfix::repair::read_lost $work start]
    dict set abutfix::repair::context start_timing [dict create scenes [dict create $scene $start_summary]]
    dict set abutfix::repair::context block case_block
    set ::case_nets $cell_nets
    stub abutfix::layout::cell_nets {inst} {
        return [dict get $::case_nets $inst]
    }
    set groups {}
    foreach window $windows {
        lassign $window id cells
        set moves [lmap cell $cells {list $cell FN 0 0 N 0 0}]
        lappend groups [dict create id $id moves $moves plain [dict create id $id moves $moves]]
    }
    set ids [lmap window $windows {lindex $window 0}]
    return [abutfix::repair::losing_windows [dict create scenes [dict create $scene $round_summary]] $groups $ids \
                $work round1]
}

proc case_block {method name} {
    return $name
}

# Windows whose rerouted nets changed their coupling to the capture clock trunk are taken back, though no moved
# pin lies on the path
test neighbour_coupling_taken_back {
    set taken [coupling_take_back [case takeback_coupling]]
    progress "coupling case: take-back $taken"
    check_equal [lsort [dict get $taken ids]] {w_flip w_shift} "windows taken back"
    check_equal [dict get $taken scenes] {func/fast} "scenes that lost timing"
    check_equal [dict get $taken coupled] 2 "windows taken back by coupling alone"
} -broken {
    # Give the round the start's parasitics
    set work [scratch coupling_same]
    file delete -force $work
    file copy [case takeback_coupling] $work
    file copy -force [file join $work start.func.fast.spef] [file join $work round1.func.fast.spef]
    redirect_case takeback_coupling $work
}

# A round whose parasitics are missing stops the take-back
test coupling_needs_parasitics {
    set work [scratch coupling_missing]
    file delete -force $work
    file copy [case takeback_coupling] $work
    file delete [file join $work round1.func.fast.spef]
    check_error {coupling_take_back $work} "*no parasitics*round1.func.fast.spef*" "take-back without the round's parasitics"
} -broken {
    # Leave the parasitics in place
    wrap coupling_take_back {work} {
        file copy [case takeback_coupling/round1.func.fast.spef] $work
        @ORIGINAL@ $work
    }
}

# Nets and capture side of the listed path of a kind to an endpoint at a scene
proc path_entry {lost scene kind endpoint} {
    foreach entry [dict get $lost $scene] {
        lassign $entry entry_kind name slack nets capture
        if {$entry_kind eq $kind && $name eq $endpoint} {
            return [list [split $nets " "] [lsearch -all -inline -not -exact [split $capture " "] ""]]
        }
    }
    fail "no $kind path to $endpoint listed at $scene"
}

# The capture side of a path to capture/D holds its capture trunk and leaf, and neither the root nor the data path
test capture_side_listed {
    set lost [tree_lost]
    foreach scene [dict keys $lost] {
        foreach kind {hold setup} {
            lassign [path_entry $lost $scene $kind capture/D] nets capture
            progress "$scene: $kind path to capture/D lists [lsort $capture] on its capture side only"
            check_equal [lsort $capture] {clk_capture clk_trunk} "capture side of the $kind path to capture/D at $scene"
            foreach net $capture {
                check {$net in $nets} "capture side net $net among the nets of the $kind path at $scene"
            }
            foreach net {clk_root clk_launch q_launch} {
                check {$net in $nets} "net $net on the $kind path to capture/D at $scene"
            }
        }

        # Check the path that capture launches to out_q, whose capture clock has no net
        lassign [path_entry $lost $scene setup out_q] nets capture
        progress "$scene: setup path to out_q lists {[lsort $capture]} on its capture side only"
        check {"clk_capture" in $nets && "clk_capture" ni $capture} \
            "clk_capture, the leaf net of the launching register, on the launch side at $scene"
    }
} -broken {
    # Put the root on the capture side too
    wrap tree_lost {} {
        set lost [@ORIGINAL@]
        dict for {scene entries} $lost {
            dict set lost $scene [lmap entry $entries {
                lreplace $entry 4 4 [string trim "[lindex $entry 4] clk_root"]
            }]
        }
        return $lost
    }
}

# Change a file by a string map, and fail if the map changes nothing
proc edit_file {path mapping} {
    set text [read_file $path]
    set changed [string map $mapping $text]
    if {$changed eq $text} {
        fail "edit of $path changed nothing"
    }
    write_file $path $changed
}

# Scratch copy of the coupling case whose round loses setup on the same path, with the same coupling changes
proc setup_coupling_case {name} {
    set work [scratch $name]
    file delete -force $work
    file copy [case takeback_coupling] $work
    edit_file [file join $work round.tcl] {
        "set round_summary {setup_wns_ns 0.2246 setup_tns_ns 0.0 hold_wns_ns 0.0108 hold_tns_ns 0.0}"
        "set round_summary {setup_wns_ns 0.2100 setup_tns_ns 0.0 hold_wns_ns 0.0118 hold_tns_ns 0.0}"
    }
    edit_file [file join $work round1.func.fast.lost] [list "hold\tbank_ram/addr_in\[0\]\t0.0108\t" \
                                                           "setup\tbank_ram/addr_in\[0\]\t0.2100\t"]
    return $work
}

# Rerouted nets that moved toward the capture clock help setup, so a setup loss takes none of them back
test setup_loss_keeps_capture_side_coupling {
    set taken [coupling_take_back [setup_coupling_case coupling_setup]]
    progress "coupling case losing setup: take-back $taken"
    check_equal [dict get $taken scenes] {func/fast} "scenes that lost timing"
    check_equal [dict get $taken ids] {} "windows taken back"
} -broken {
    # Drop the capture side from the lost line
    wrap setup_coupling_case {name} {
        set work [@ORIGINAL@ $name]
        set path [file join $work round1.func.fast.lost]
        write_file $path "[join [lrange [split [string trim [read_file $path]] \t] 0 3] \t]\n"
        return $work
    }
}

# On a setup loss, a neighbour whose coupling to the data path rose is taken back, one whose coupling fell is not,
# and one whose rise and fall sum to less than the floor is not
test setup_coupling_direction_on_data_path {
    set taken [coupling_take_back [case takeback_direction]]
    progress "direction case: take-back $taken"
    check_equal [dict get $taken scenes] {func/slow} "scenes that lost timing"
    set ids [dict get $taken ids]
    check {"w_toward" in $ids} "w_toward, whose toward_net was laid beside d_2, is taken back"
    check {"w_away" ni $ids} "w_away, whose away_net moved away from d_1, is left in place"
    check {"w_shuffle" ni $ids} "w_shuffle, whose shuffle_net moved from d_1 to d_2 for 0.05 fF, is left in place"
} -broken {
    # Swap the start's and the round's parasitics
    set work [scratch direction_swapped]
    file delete -force $work
    file copy [case takeback_direction] $work
    file rename [file join $work start.func.slow.spef] [file join $work swap.spef]
    file rename [file join $work round1.func.slow.spef] [file join $work start.func.slow.spef]
    file rename [file join $work swap.spef] [file join $work round1.func.slow.spef]
    redirect_case takeback_direction $work
}

# A net on both clock paths counts for neither side, so coupling to the clock root alone takes nothing back
test common_clock_net_counts_for_neither {
    set taken [coupling_take_back [case takeback_direction]]
    progress "direction case: take-back $taken"
    check {"w_root" ni [dict get $taken ids]} "w_root, whose root_net was laid beside clk_root only, is left in place"
} -broken {
    # Lay root_net beside d_1 instead of clk_root
    set work [scratch direction_root_on_data]
    file delete -force $work
    file copy [case takeback_direction] $work
    edit_file [file join $work round1.func.slow.spef] {
        "2 *1:1 *10:1 0.000600\n" ""
        "2 *10:1 *1:1 0.000600" "2 *10:1 *5:1 0.000600"
        "2 *5:1 *7:1 0.000200\n" "2 *5:1 *7:1 0.000200\n3 *5:1 *10:1 0.000600\n"
    }
    redirect_case takeback_direction $work
}

# Folder with a start list of lost paths at func/fast, one line a path
proc lost_folder {name lines} {
    set work [scratch $name]
    file delete -force $work
    write_file [file join $work start.func.fast.lost] "[join $lines \n]\n"
    set abutfix::config [dict create mode {func {}} corner {fast {}}]
    return $work
}

# A line of three or seven fields stops the reading
test lost_line_field_count {
    foreach line [list "hold\tcapture/D\t0.0233" "hold\tcapture/D\t0.0233\tq_launch clk_trunk\tclk_trunk\tclk_root\tclk"] {
        set work [lost_folder lost_fields [list $line]]
        set count [llength [split $line \t]]
        set message [check_error {abutfix::repair::read_lost $work start} "*start.func.fast.lost*" \
                         "reading a line of $count fields"]
        progress "line of $count fields: $message"
    }
} -broken {
    # Write a line of five fields instead
    wrap lost_folder {name lines} {
        @ORIGINAL@ $name [list "hold\tcapture/D\t0.0233\tq_launch clk_trunk\tclk_trunk"]
    }
}

# A line of four fields, as written before the capture side was listed, is read with an empty capture side
test four_field_line_read {
    set nets "q_launch clk_launch clk_root clk clk_capture clk_trunk"
    set work [lost_folder lost_four [list "setup\tcapture/D\t0.3232\t$nets"]]
    set entries [dict get [abutfix::repair::read_lost $work start] func/fast]
    progress "four-field line read as $entries"
    check_equal [llength $entries] 1 "paths read"
    set entry [lindex $entries 0]
    check_equal [llength $entry] 6 "fields of the path read"
    check_equal [lrange $entry 0 3] [list setup capture/D 0.3232 $nets] "kind, endpoint, slack and nets"
    check_equal [lindex $entry 4] "" "capture side"
    check_equal [lindex $entry 5] "" "nets on both clock paths"
} -broken {
    # Give the line a capture side
    wrap lost_folder {name lines} {
        @ORIGINAL@ $name [lmap line $lines {string cat $line "\tclk_capture clk_trunk"}]
    }
}

# Scratch copy of the coupling case whose worst hold endpoint gains 0.4 ps and no scene figure falls
proc change_error_case {name} {
    set work [scratch $name]
    file delete -force $work
    file copy [case takeback_coupling] $work
    edit_file [file join $work round.tcl] {
        "set round_summary {setup_wns_ns 0.2246 setup_tns_ns 0.0 hold_wns_ns 0.0108 hold_tns_ns 0.0}"
        "set round_summary {setup_wns_ns 0.2246 setup_tns_ns 0.0 hold_wns_ns 0.0118 hold_tns_ns 0.0}"
    }
    set line [string trim [read_file [file join $work round1.func.fast.lost]]]
    write_file [file join $work start.func.fast.lost] "[string map [list "\t0.0108\t" "\t0.0118\t"] $line]\n"
    write_file [file join $work round1.func.fast.lost] "[string map [list "\t0.0108\t" "\t0.0122\t"] $line]\n"
    return $work
}

# A changed endpoint whose gain is smaller than the change error is lost, though no scene figure fell
test gain_within_change_error_named {
    set work [change_error_case change_error]
    set plain [coupling_take_back $work 0.0 0.0]
    progress "gain of 0.4 ps with no change error: [dict get $plain ids] named, scenes {[dict get $plain scenes]}"
    check_equal [dict get $plain ids] {} "windows named without a change error"
    set taken [coupling_take_back $work 0.0 0.001]
    progress "gain of 0.4 ps with a change error of 1 ps: $taken"
    check_equal [lsort [dict get $taken ids]] {w_flip w_shift} "windows named with a change error of 1 ps"
    check_equal [dict get $taken scenes] {func/fast} "scenes that lost timing"
    check_equal [dict get $taken losses w_flip] {hold func/fast 0.0004} "worst path of w_flip"
} -broken {
    # Ignore the change error
    wrap coupling_take_back {work {spread 0.0} {error 0.0}} {
        @ORIGINAL@ $work $spread 0.0
    }
}

# An unchanged endpoint stays, whatever the change error
test unchanged_endpoint_kept {
    set work [change_error_case change_error_same]
    write_file [file join $work round1.func.fast.lost] [read_file [file join $work start.func.fast.lost]]
    set taken [coupling_take_back $work 0.0 0.001]
    progress "unchanged endpoint with a change error of 1 ps: $taken"
    check_equal [dict get $taken ids] {} "windows named"
} -broken {
    # Empty the start's list, so that every listed endpoint counts as changed
    wrap coupling_take_back {work {spread 0.0} {error 0.0}} {
        write_file [file join $work start.func.fast.lost] ""
        @ORIGINAL@ $work $spread $error
    }
}

# Windows named for the rules by a round's ECO figures, with the database's cells and nets given by the test
proc rule_named {eco {halo ""}} {
    set abutfix::config [dict create]
    if {$halo ne ""} {
        dict set abutfix::config neighbour_halo_um $halo
    }
    dict set abutfix::repair::context block case_block
    set ::case_nets {a {n_a shared} b {n_b} c {n_c} d {n_d}}
    stub abutfix::layout::cell_nets {inst} {
        return [dict get $::case_nets $inst]
    }
    set groups {}
    foreach {id cell} {w_a a w_b b w_c c w_d d} {
        lappend groups [dict create id $id moves [list [list $cell FN 0 0 N 0 0]]]
    }
    return [abutfix::repair::rule_windows $eco $groups {w_a w_b w_c}]
}

# A window on a net with a router or new antenna violation is named, and a reshaped neighbour with a violation names
# the windows whose rerouted nets lie within the halo of it
test rule_windows_named {
    set eco [dict create violation_nets {n_a neighbour} antenna_nets {n_b} \
                 net_boxes {n_a {0 0 1 1} neighbour {10 10 12 12} n_b {0 0 1 1}} \
                 group_boxes {w_a {n_a {0 0 1 1}} w_b {n_b {0 0 1 1}} w_c {n_c {12.5 12.5 14 14}} w_d {n_d {10 10 11 11}}}]
    set named [rule_named $eco]
    progress "named with the default halo: $named"
    check_equal [lsort [dict keys $named]] {w_a w_b w_c} "windows named with the default halo of 1 um"
    check {[string match "router violation on n_a" [dict get $named w_a]]} "cause of w_a ([dict get $named w_a])"
    check {[string match "new antenna violation on n_b" [dict get $named w_b]]} "cause of w_b ([dict get $named w_b])"
    check {[string match "*neighbour*" [dict get $named w_c]]} "cause of w_c ([dict get $named w_c])"
    set narrow [rule_named $eco 0.2]
    check_equal [lsort [dict keys $narrow]] {w_a w_b} "windows named with a halo of 0.2 um"
    check_equal [rule_named [dict create violation_nets {} antenna_nets {}]] {} "windows named without a violation"
} -broken {
    # Give the ECO no boxes, as before the neighbours' extents were returned
    wrap rule_named {eco {halo ""}} {
        dict set eco net_boxes {}
        @ORIGINAL@ $eco $halo
    }
}

# A loss smaller than the reroute spread but above rounding names no window by coupling, since the router's own
# reshaping of the same nets can give it
test loss_under_spread_not_named_by_coupling {
    set taken [coupling_take_back [case takeback_coupling] 0.003]
    progress "coupling case with a spread of 3 ps against a hold loss of 1 ps: named $taken"
    check_equal [dict get $taken ids] {} "windows named"
    check_equal [dict get $taken scenes] {func/fast} "scenes that lost timing"
} -broken {
    # Search coupling beside every loss, as before
    rename coupling_take_back coupling_take_back_spread
    proc coupling_take_back {work {spread 0.0} {error 0.0}} {
        return [coupling_take_back_spread $work 0.0 $error]
    }
}

harness::finish
