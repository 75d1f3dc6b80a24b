# Window solve and proof tests

source [file join [file dirname [info script]] harness.tcl]
tool_source table solve

set fill_masters {{FILLER_ASAP7_75t_R 2} {FILLERxp5_ASAP7_75t_R 1}}
set fill_width {FILLER_ASAP7_75t_R 2 FILLERxp5_ASAP7_75t_R 1}

proc solve_table {} {
    return [abutfix::table::allow_fill [abutfix::table::read [case solve.pairs]] $::fill_masters]
}

# Write a copy of solve.pairs with more flag lines
proc solve_pairs_with {args} {
    set text [read_file [case solve.pairs]]
    foreach line $args {
        append text "flag\t[join $line \t]\n"
    }
    return [write_file [scratch solve.extra[incr ::extra].pairs] $text]
}

proc m {name} {
    return ${name}_ASAP7_75t_R
}

proc cell {name master width site orient args} {
    return [dict merge [dict create name $name master [m $master] width $width site $site orient $orient \
        fixed 0 penalty 0 pins {} denied {}] $args]
}

proc window {row_orient lo hi left right cells {nets {}}} {
    return [dict create row_orient $row_orient lo $lo hi $hi left $left right $right site_dbu 54 \
        cells $cells nets $nets]
}

proc options {args} {
    set weights {flag 1000 move 0.01 site 0.01 hpwl_um 1 timing 1}
    return [dict merge [dict create shift_sites 3 swaps 0 exclude {} weights $weights] $args]
}

proc solve {table window options} {
    set result [abutfix::solve::window $table $window $options]
    check_solution $table $window $options $result
    return $result
}

proc placement {result} {
    return [dict get $result cells]
}

# Check what every solution must hold: the window's own cells in row order, legal
# flips, no overlap, every site of [lo, hi) taken by a cell or fill, fixed cells,
# denied and excluded states untouched, and a status that agrees with the table
proc check_solution {table window options result} {
    foreach key {status cells fills flagged cost states} {
        if {![dict exists $result $key]} {
            fail "result has no $key"
        }
    }
    set status [dict get $result status]
    if {$status ni {clean dirty}} {
        fail "status $status"
    }
    foreach item [dict get $result cells] {
        lassign $item name site orient
        foreach cell [dict get $window cells] {
            if {[dict get $cell name] ne $name} {
                continue
            }
            if {[list $site $orient] in [dict get $cell denied]} {
                fail "$name uses the denied state $site $orient"
            }
            if {![dict get $options swaps] && abs($site - [dict get $cell site]) > [dict get $options shift_sites]} {
                fail "$name moved [expr {$site - [dict get $cell site]}] sites, more than shift_sites"
            }
        }
        if {[list $name $site $orient] in [dict get $options exclude]} {
            fail "$name uses the excluded state $site $orient"
        }
    }
    set flagged [check_arrangement $table $window [dict get $result cells] [dict get $result fills]]
    if {$status eq "clean" && $flagged} {
        fail "status clean with $flagged flagged abutments in {[dict get $result cells]} {[dict get $result fills]}"
    }
    if {$status eq "dirty" && (!$flagged || ![llength [dict get $result flagged]])} {
        fail "status dirty, $flagged flagged abutments found and {[dict get $result flagged]} listed"
    }
}

# Check that an arrangement is legal and return its count of flagged abutments
proc check_arrangement {table window cells fills} {
    set lo [dict get $window lo]
    set hi [dict get $window hi]
    set row [dict get $window row_orient]
    set flips [expr {$row eq "N" ? {N FN} : {FS S}}]
    set start [dict create]
    foreach cell [dict get $window cells] {
        dict set start [dict get $cell name] $cell
    }

    set names [lmap item $cells {lindex $item 0}]
    if {[lsort $names] ne [lsort [dict keys $start]]} {
        fail "cells {$names} differ from the window's"
    }
    set items {}
    foreach item $cells {
        lassign $item name site orient
        set cell [dict get $start $name]
        if {$orient ni $flips} {
            fail "$name stands as $orient in a row of orientation $row"
        }
        if {[dict get $cell fixed] && ($site != [dict get $cell site] || $orient ne [dict get $cell orient])} {
            fail "fixed cell $name moved to $site $orient"
        }
        lappend items [list $site [dict get $cell width] [dict get $cell master] $orient $name]
    }
    set sites [lmap item $items {lindex $item 0}]
    if {$sites ne [lsort -integer $sites]} {
        fail "cells are not in row order: {$cells}"
    }
    foreach fill $fills {
        lassign $fill site master orient
        if {![dict exists $::fill_width $master]} {
            fail "fill $master is not a fill master"
        }
        if {$orient ni $flips} {
            fail "fill $master stands as $orient in a row of orientation $row"
        }
        lappend items [list $site [dict get $::fill_width $master] $master $orient fill]
    }

    # Walk the row from lo to hi
    set at $lo
    set previous [dict get $window left]
    set flagged 0
    foreach item [lsort -integer -index 0 $items] {
        lassign $item site width master orient name
        if {$site < $at} {
            fail "$name $master at site $site overlaps the item before it or lies below lo $lo"
        }
        if {$site > $at} {
            fail "sites $at to [expr {$site - 1}] are left empty"
        }
        if {[llength $previous] && [llength [abutfix::table::verdict $table {*}$previous $master $orient]]} {
            incr flagged
        }
        set previous [list $master $orient]
        set at [expr {$site + $width}]
    }
    if {$at > $hi} {
        fail "the row ends at site $at, beyond hi $hi"
    }
    if {$at < $hi} {
        fail "sites $at to [expr {$hi - 1}] are left empty"
    }
    set right [dict get $window right]
    if {[llength $right] && [llength [abutfix::table::verdict $table {*}$previous {*}$right]]} {
        incr flagged
    }
    return $flagged
}

# Windows
proc flip_window {} {
    return [window N 0 12 {} {} [list [cell x AND2x2 6 0 N] [cell y OR2x2 6 6 N]]]
}

proc shift_window {} {
    set y [cell y NAND2xp5 4 3 N pins {{a 20}}]
    return [window N 0 8 {} {} [list [cell x INVx1 3 0 N] $y] {a {0 100}}]
}

# A flop whose pin sits OFFSET from its left edge. A flip moves that pin by
# 1080 - 2 * OFFSET dbu and a one-site shift by 54 dbu.
proc flop_window {offset args} {
    set y [cell y DFFHQNx1 20 14 N pins [list [list d $offset]] {*}$args]
    set tap [list [m TAPCELL] N]
    return [window N 10 35 $tap $tap [list [cell x NOR2xp33 4 10 N] $y] {d {200 400}}]
}

proc swap_window {} {
    return [window N 0 6 {} {} [list [cell x INVxp33 3 0 N] [cell y INVxp67 3 3 N]]]
}

proc fill_window {} {
    return [window N 0 9 {} {} [list [cell x NAND2xp33 4 0 N] [cell y HB1xp67 4 5 N]]]
}

proc order_window {} {
    set tap [list [m TAPCELL] N]
    return [window N 2 17 $tap $tap [list [cell a AOI21xp33 5 2 N] [cell b OAI21xp33 5 7 N] [cell c AOI21xp5 5 12 N]]]
}

# Flip
test flip_clears {
    set result [solve [solve_table] [flip_window] [options]]
    check_equal [dict get $result status] clean "status"
    check_equal [placement $result] {{x 0 FN} {y 6 N}} "cells"
} -broken {
    stub abutfix::solve::window {table window options} {
        return {status clean cells {{x 0 N} {y 6 N}} fills {} flagged {} cost 0 states 1}
    }
}

test flip_before_swap {
    set result [solve [solve_table] [flip_window] [options swaps 1]]
    check_equal [placement $result] {{x 0 FN} {y 6 N}} "cells with swaps allowed"
} -broken {
    stub abutfix::solve::window {table window options} {
        return {status clean cells {{y 0 N} {x 6 N}} fills {} flagged {} cost 0 states 1}
    }
}

# Shift
test shift_clears {
    set result [solve [solve_table] [shift_window] [options]]
    check_equal [dict get $result status] clean "status"
    check_equal [placement $result] {{x 0 N} {y 4 N}} "cells"
    check_equal [lmap fill [dict get $result fills] {lrange $fill 0 1}] {{3 FILLERxp5_ASAP7_75t_R}} "fill"
} -broken {
    redirect_case solve.pairs [broken_copy solve.pairs [list "flag\tp0304\tp0401\tm1_tip\n" ""]]
}

# A flop with its pin near the edge: the flip would move it 1.02 um, so a shift wins
test shift_beats_flip {
    set result [solve [solve_table] [flop_window 30] [options]]
    check_equal [placement $result] {{x 10 N} {y 15 N}} "cells"
} -broken {
    wrap flop_window {offset args} {@ORIGINAL@ 530 {*}$args}
}

# A flop with its pin near the middle: the flip moves it 20 nm, so the flip wins
test flip_beats_shift {
    set result [solve [solve_table] [flop_window 530] [options]]
    check_equal [placement $result] {{x 10 N} {y 14 FN}} "cells"
} -broken {
    wrap flop_window {offset args} {@ORIGINAL@ 30 {*}$args}
}

# Swap
test swap_clears {
    set table [solve_table]
    set result [solve $table [swap_window] [options swaps 0]]
    check_equal [dict get $result status] dirty "status without swaps"
    set result [solve $table [swap_window] [options swaps 1]]
    check_equal [dict get $result status] clean "status with swaps"
    check_equal [placement $result] {{y 0 N} {x 3 N}} "cells with swaps"
} -broken {
    redirect_case solve.pairs [solve_pairs_with {p0802 p0701 m1_tip}]
}

# Cell and fill, with every fill flagged beside NAND2xp33 N
test cell_fill_needs_flip {
    set result [solve [solve_table] [fill_window] [options]]
    check_equal [dict get $result status] clean "status"
    check_equal [placement $result] {{x 0 FN} {y 5 N}} "cells"
    check_equal [lmap fill [dict get $result fills] {lrange $fill 0 1}] {{4 FILLERxp5_ASAP7_75t_R}} "fill"
} -broken {
    redirect_case solve.pairs [broken_copy solve.pairs [list "flag\tp1102\tp0901\tv0_cluster\n" ""]]
}

# Pin access
test denied_state_unused {
    set window [flop_window 530 denied {{14 FN}}]
    set result [solve [solve_table] $window [options]]
    check_equal [dict get $result status] clean "status"
    check_equal [placement $result] {{x 10 N} {y 15 N}} "cells with the flop's flip denied"
} -broken {
    wrap flop_window {offset args} {@ORIGINAL@ $offset}
}

# Re-solve after a rejected round
test exclude_gives_next_best {
    set table [solve_table]
    set first [solve $table [flop_window 530] [options]]
    check_equal [placement $first] {{x 10 N} {y 14 FN}} "first solution"
    set next [solve $table [flop_window 530] [options exclude {{y 14 FN}}]]
    check_equal [dict get $next status] clean "status of the next-best solution"
    check_equal [placement $next] {{x 10 N} {y 15 N}} "next-best solution"
    check {[dict get $next cost] >= [dict get $first cost]} "next-best cost [dict get $next cost] against [dict get $first cost]"
} -broken {
    wrap options {args} {@ORIGINAL@ {*}[dict remove $args exclude]}
}

# Fixed cells. Flipping the fixed cell would cost nothing, flipping x costs its penalty.
test fixed_cell_stays {
    set cells [list [cell x BUFx2 5 0 N penalty 5] [cell f HB2xp67 5 5 N fixed 1] [cell y INVx3 5 10 N]]
    set result [solve [solve_table] [window N 0 15 {} {} $cells] [options]]
    check_equal [dict get $result status] clean "status"
    check_equal [placement $result] {{x 0 FN} {f 5 N} {y 10 N}} "cells"
} -broken {
    wrap cell {name master width site orient args} {@ORIGINAL@ $name $master $width $site $orient {*}[dict remove $args fixed]}
}

# Neighbours outside the window, where the tap on the left flags NAND3xp33 N
test neighbours_count {
    set tap [list [m TAPCELL] N]
    set cells [list [cell x NAND3xp33 5 2 N] [cell y NOR3xp33 5 7 N]]
    set result [solve [solve_table] [window N 2 12 $tap $tap $cells] [options]]
    check_equal [dict get $result status] clean "status"
    check_equal [placement $result] {{x 2 FN} {y 7 FN}} "cells"
} -broken {
    stub window {row_orient lo hi left right cells {nets {}}} {
        return [dict create row_orient $row_orient lo $lo hi $hi left {} right {} site_dbu 54 cells $cells nets $nets]
    }
}

# Bounds. Only a move past lo or hi would clear the pair, and the taps stand there.
test stays_in_window {
    set tap [list [m TAPCELL] N]
    set cells [list [cell x AND3x1 6 2 N] [cell y AO21x1 6 8 N]]
    set result [solve [solve_table] [window N 2 14 $tap $tap $cells] [options shift_sites 3]]
    check_equal [dict get $result status] dirty "status"
    foreach item [placement $result] {
        check {[lindex $item 1] >= 2 && [lindex $item 1] + 6 <= 14} "cell $item inside sites 2 to 13"
    }
} -broken {
    stub window {row_orient lo hi left right cells {nets {}}} {
        return [dict create row_orient $row_orient lo 0 hi 16 left {} right {} site_dbu 54 cells $cells nets $nets]
    }
}

# Random windows on a table with random flags, checked against the rules every
# solution must hold and against the proof
set random_pool {
    AND2x2 6 OR2x2 6 INVx1 3 NAND2xp5 4 NOR2xp33 4 INVxp33 3 INVxp67 3 NAND2xp33 4 HB1xp67 4
    BUFx2 5 HB2xp67 5 INVx3 5 NAND3xp33 5 NOR3xp33 5 AND3x1 6 AO21x1 6
}

proc random_table {share} {
    set text [join [lrange [split [read_file [case solve.pairs]] \n] 0 8] \n]\n
    set rights {}
    set lefts {}
    set number 6000
    foreach {master width} [concat $::random_pool TAPCELL 2] {
        foreach orient {N FN FS S} {
            set left [incr number]
            set right [incr number]
            append text "edge\t[m $master]\t$orient\tp$left\tp$right\n"
            lappend lefts $left
            lappend rights $right
        }
    }
    foreach master {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} {
        foreach orient {N FN FS S} {
            set profile [incr number]
            append text "edge\t$master\t$orient\tp$profile\tp$profile\n"
            lappend lefts $profile
            lappend rights $profile
        }
    }
    foreach right $rights {
        foreach left $lefts {
            if {rand() < $share} {
                append text "flag\tp$right\tp$left\tm1_tip\n"
            }
        }
    }
    set path [write_file [scratch random.pairs] $text]
    return [abutfix::table::allow_fill [abutfix::table::read $path] $::fill_masters]
}

proc random_window {index} {
    set pool $::random_pool
    set row [lindex {N FS} [expr {$index % 2}]]
    set flips [expr {$row eq "N" ? {N FN} : {FS S}}]
    set lo [expr {int(rand() * 20)}]
    set site $lo
    set cells {}
    set nets {}
    set count [expr {3 + int(rand() * 4)}]
    for {set number 0} {$number < $count} {incr number} {
        set pick [expr {2 * int(rand() * [llength $pool] / 2)}]
        lassign [lrange $pool $pick $pick+1] master width
        incr site [expr {int(rand() * 3)}]
        set orient [lindex $flips [expr {int(rand() * 2)}]]
        set net n$number
        dict set nets $net [list [expr {int(rand() * 3000)}] [expr {3000 + int(rand() * 3000)}]]
        set pins [list [list $net [expr {int(rand() * $width * 54)}]]]
        set fixed [expr {rand() < 0.15}]
        set penalty [expr {int(rand() * 3)}]
        lappend cells [cell c$number $master $width $site $orient pins $pins fixed $fixed penalty $penalty]
        incr site $width
    }
    set hi [expr {$site + int(rand() * 3)}]
    set tap [list [m TAPCELL] [lindex $flips 0]]
    set left [expr {rand() < 0.5 ? $tap : {}}]
    set right [expr {rand() < 0.5 ? $tap : {}}]
    return [window $row $lo $hi $left $right $cells $nets]
}

proc example_cells {proof} {
    set example [dict get $proof example]
    if {[dict exists $example cells]} {
        return [dict get $example cells]
    }
    return $example
}

proc example_fills {proof} {
    set example [dict get $proof example]
    if {[dict exists $example fills]} {
        return [dict get $example fills]
    }
    return {}
}

# Prove a window with no free site in reach, so that no cell can be evicted
proc prove_packed {table window {limit 200000}} {
    return [abutfix::solve::prove $table $window [list evict 0 limit $limit]]
}

test random_windows_legal {
    expr {srand(11)}
    set table [random_table 0.3]
    set tally {clean 0 dirty 0 proved_clean 0 proved_none 0 unknown 0}
    for {set index 0} {$index < 60} {incr index} {
        set window [random_window $index]
        set options [options shift_sites [expr {2 + $index % 2}] swaps [expr {($index / 2) % 2}]]
        if {[catch {solve $table $window $options} result]} {
            fail "window $index {$window}: $result"
        }
        set status [dict get $result status]
        dict incr tally $status
        set proof [prove_packed $table $window]
        switch -- [dict get $proof clean] {
            1 {
                dict incr tally proved_clean
                set flagged [check_arrangement $table $window [example_cells $proof] [example_fills $proof]]
                if {$flagged} {
                    fail "window $index: the proof's example has $flagged flagged abutments"
                }
            }
            0 {
                dict incr tally proved_none
                if {$status eq "clean"} {
                    fail "window $index solved clean but proved to have no clean arrangement"
                }
            }
            unknown {
                dict incr tally unknown
            }
            default {
                fail "window $index: proof returned clean [dict get $proof clean]"
            }
        }
    }
    progress "60 random windows: $tally"
    check {[dict get $tally dirty] > 0 && [dict get $tally clean] > 0} "a mix of clean and dirty windows ($tally)"
} -broken {
    stub abutfix::solve::window {table window options} {
        set cells [lmap cell [dict get $window cells] {
            list [dict get $cell name] [expr {[dict get $cell site] - 1}] [dict get $cell orient]
        }]
        return [dict create status clean cells $cells fills {} flagged {} cost 0 states 1]
    }
}

# Proof
test prove_no_clean_arrangement {
    set cells [list [cell x A2O1A1Ixp33 6 0 N] [cell y AOI211xp5 6 6 N]]
    set proof [prove_packed [solve_table] [window N 0 12 {} {} $cells]]
    check_equal [dict get $proof clean] 0 "clean"
    check {[string is integer -strict [dict get $proof size]] && [dict get $proof size] > 0} "size [dict get $proof size]"
} -broken {
    redirect_case solve.pairs [broken_copy solve.pairs [list "flag\tp2304\tp2203\tm1_tip\n" ""]]
}

# Only the order c a b is clean, which no flip, shift or adjacent swap reaches
test prove_reorder_clean {
    set table [solve_table]
    set proof [prove_packed $table [order_window]]
    check_equal [dict get $proof clean] 1 "clean"
    set cells [example_cells $proof]
    check_equal [lmap item $cells {lindex $item 0}] {c a b} "order of the example"
    check_equal [lrange [lindex $cells 1] 1 2] {7 FN} "a in the example"
    check_equal [lrange [lindex $cells 2] 1 2] {12 N} "b in the example"
    set result [solve $table [order_window] [options swaps 1]]
    check_equal [dict get $result status] dirty "window solve with adjacent swaps"
} -broken {
    redirect_case solve.pairs [solve_pairs_with {p2102 p1901 m1_tip} {p2102 p1903 m1_tip} {p2104 p1901 m1_tip} {p2104 p1903 m1_tip}]
}

# Ten cells that may stand only beside the eight others, so no clean order exists,
# but every cell has clean neighbours and no master repeats
proc alternation_case {first second} {
    set text "# abutfix pair table\nkit\tasap7\nsite_width_um\t0.054\nrow_height_um\t0.270\nreach_um\t0.162\n"
    append text "deck\tfbf97640b24227798f4809e63cd8cd54b9f5eae44595da99a00246ca4bc3bf92\tasap7_abutment.drc\n"
    append text "gds\t8dfe9cb145999d2f660dd6d05c48e3f049c9400dfa6574af1d787e6f7d4a3b36\tasap7sc7p5t_28_R_220121a.gds\n"
    append text "lef\t717199b36d6411c7b73401051c33ea817cd0821f0179970d7a4c24867f0f64ac\tasap7sc7p5t_28_R_1x_220121a.lef\n"
    foreach {master profile} {FILLER_ASAP7_75t_R 9902 FILLERxp5_ASAP7_75t_R 9901} {
        foreach orient {N FN FS S} {
            append text "edge\t$master\t$orient\tp$profile\tp$profile\n"
        }
    }
    set cells {}
    set groups {}
    set site 0
    foreach {group count base} [list first $first 3000 second $second 5000] {
        set rights {}
        set lefts {}
        for {set index 0} {$index < $count} {incr index} {
            set master UNIT_${group}_$index
            set profile [expr {$base + 10 * $index}]
            append text "edge\t$master\tN\tp$profile\tp[expr {$profile + 1}]\n"
            append text "edge\t$master\tFN\tp[expr {$profile + 2}]\tp[expr {$profile + 3}]\n"
            append text "edge\t$master\tFS\tp[expr {$profile + 4}]\tp[expr {$profile + 5}]\n"
            append text "edge\t$master\tS\tp[expr {$profile + 6}]\tp[expr {$profile + 7}]\n"
            lappend lefts $profile [expr {$profile + 2}]
            lappend rights [expr {$profile + 1}] [expr {$profile + 3}]
            set width [expr {3 + $index % 4}]
            lappend cells [dict create name $group$index master $master width $width site $site orient N \
                fixed 0 penalty 0 pins {} denied {}]
            incr site $width
        }
        foreach right $rights {
            foreach left $lefts {
                append text "flag\tp$right\tp$left\tm1_tip\n"
            }
        }
    }
    set path [write_file [scratch alternation.pairs] $text]
    set table [abutfix::table::allow_fill [abutfix::table::read $path] $::fill_masters]
    return [list $table [window N 0 $site {} {} $cells]]
}

test prove_size_limit {
    lassign [alternation_case 10 8] table window
    set start [clock milliseconds]
    set proof [prove_packed $table $window 20000]
    progress "proof of 18 cells took [expr {[clock milliseconds] - $start}] ms"
    check_equal [dict get $proof clean] unknown "clean"
    check {[dict get $proof size] >= 20000} "size [dict get $proof size]"
} -broken {
    wrap alternation_case {first second} {@ORIGINAL@ 3 1}
}

# With a free site in another segment, a cell may leave the window
test prove_with_eviction {
    set cells [list [cell x A2O1A1Ixp33 6 0 N] [cell y AOI211xp5 6 6 N]]
    set proof [abutfix::solve::prove [solve_table] [window N 0 12 {} {} $cells] {evict 1}]
    check_equal [dict get $proof clean] 1 "clean"
    set evicted [dict get $proof example evicted]
    check {[llength $evicted] == 1 && [lindex $evicted 0] in {x y}} "evicted {$evicted}"
} -broken {
    wrap cell {name master width site orient args} {@ORIGINAL@ $name $master $width $site $orient {*}$args fixed 1}
}

# Reason codes
proc reason {args} {
    return [lindex [abutfix::solve::classify [dict create {*}$args]] 0]
}

# Only the order c a b is clean. The window solve misses it, so the reason must count against the bar.
test classify_reorder_not_excused {
    set table [solve_table]
    set result [solve $table [order_window] [options swaps 1]]
    set proof [prove_packed $table [order_window]]
    check_equal [reason solve $result prove $proof segment 1] SEARCH_LIMIT "window solved dirty, proof clean 1"
} -broken {
    stub prove_packed {table window} {return {clean 0 size 5 evict 0}}
}

test classify_proof_outcomes {
    check_equal [reason prove {clean 0 size 5 evict 0} segment 1] NO_LEGAL_MOVE "proof clean 0 over the segment"
    check_equal [reason prove {clean 0 size 5 evict 0} segment 0] SEARCH_LIMIT "proof clean 0 over part of the segment"
    check_equal [reason prove {clean unknown size 200001 limit 200000 evict 0} segment 1] SEARCH_LIMIT "proof at its limit"
    check_equal [reason segment 1] SEARCH_LIMIT "no proof run"
} -broken {
    stub abutfix::solve::classify {history} {return {NO_LEGAL_MOVE {}}}
}

test classify_order_of_rules {
    check_equal [reason fixed_pair 1 found_round 3 table_miss 1] FIXED_PAIR "fixed pair first"
    check_equal [reason found_round 3 rounds 3 table_miss 1] ROUND_LIMIT "found by the closing deck run"
    check_equal [reason found_round 2 rounds 3] SEARCH_LIMIT "found by round 2 of 3"
    check_equal [reason table_miss 1 prove {clean 0 size 5 evict 0} segment 1] TABLE_MISS "table miss with a proof"
    check_equal [reason timing_rejects 2 route_rejects 1] TIMING "more timing rejections"
    check_equal [reason timing_rejects 1 route_rejects 2] ROUTE "more route rejections"
} -broken {
    stub abutfix::solve::classify {history} {
        if {[dict exists $history table_miss]} {return {TABLE_MISS {}}}
        return {TIMING {}}
    }
}

# Reason and detail of a weakpoint from its history
proc classified {args} {
    return [abutfix::solve::classify [dict create {*}$args]]
}

# A window named in every round that routed it is TIMING, or ROUTE where only the rules named it, with its states
test classify_named_rounds {
    set states {{r1 flip crit: setup func/slow -1.3 ps} {r2 shift crit: hold func/fast -0.4 ps}}
    lassign [classified found_round 0 tried_rounds {1 2} named_rounds {1 2} named_timing 2 states $states] reason detail
    progress "named in rounds 1 and 2: $reason {$detail}"
    check_equal $reason TIMING "reason of a window named for timing in both rounds"
    check_equal $detail [join $states "; "] "detail of the TIMING line"
    check_equal [lindex [classified tried_rounds 1 named_rounds 1 named_rules 1 states {{r1 flip a: router violation on n}}] 0] \
        ROUTE "reason of a window named for the rules alone"
    check_equal [reason tried_rounds {1 2} named_rounds 1 named_timing 1] SEARCH_LIMIT \
        "reason of a window that a committed round 2 routed without naming it"
    check_equal [reason tried_rounds {1 2} named_rounds 1 named_timing 1 dropped_rounds 2] TIMING \
        "reason of a window named in round 1 and routed in the dropped round 2"
    check_equal [reason found_round 2 rounds 3 budget_round 2] BUDGET "a match found after round 2 when the budget ended"
    check_equal [reason tried_rounds 1 named_rounds 1 named_timing 1 budget_round 1] TIMING \
        "a window named in its only round, when the budget ended"
    check_equal [reason fixed_pair 1 budget_round 1] FIXED_PAIR "a fixed pair when the budget ended"
} -broken {
    # Read the rounds that routed a window as those that named it
    wrap classified {args} {
        set history [dict create {*}$args]
        if {[dict exists $history tried_rounds]} {
            dict set history named_rounds [dict get $history tried_rounds]
        }
        return [abutfix::solve::classify $history]
    }
    wrap reason {args} {
        return [lindex [classified {*}$args] 0]
    }
}

harness::finish
