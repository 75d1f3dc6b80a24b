# Rounds as transactions: named windows, re-routes and dropped rounds

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]
source [file join [file dirname [info script]] txn.tcl]
tool_source markers

# The named case: the first route names crit_a's window, and the re-route without it commits free's flip
test named_window_left_out {
    set run [repair_of named named]
    set routes [routes_of $run 1]
    check_equal [llength $routes] 2 "judged routes of round 1"
    lassign $routes first second
    check_equal [dict get $first windows] 2 "windows of the first route"
    check {[dict get $first named] >= 1 && [dict get $first named_timing] >= 1} "windows named by a lost path on the first route"
    check {"func/slow" in [dict get $first scenes]} "func/slow among the scenes that lost timing ([dict get $first scenes])"
    check {[number [dict get $first worst_loss_ns] worst_loss_ns] > 0.0001} "loss of the first route"
    check_equal [dict get $second windows] 1 "windows of the re-route, without the named one"
    check_equal [dict get $second named] 0 "windows named on the re-route"
    check_equal [lindex [outcome_of $run 1] 0] committed "outcome of round 1"

    # Check that free's flip stands and crit_a stays where it started
    check_equal [moved_cells $run] free "cells moved in the final database"
    set moves [lmap line [lsearch -all -inline -index 0 [tsv_lines [output $run changes.tsv]] move] {lindex $line 1}]
    check_equal $moves free "move lines of the change list"

    # Check that the named window went to round 2, where no state was left to route
    set rounds [rounds_of $run]
    check {[llength $rounds] >= 2} "a round after round 1 ([llength $rounds] rounds)"
    foreach round [lrange $rounds 1 end] {
        set index [dict get $round round]
        if {[dict exists $round routes]} {
            check_equal [llength [dict get $round routes]] 0 "routes of round $index, which has no state left to try"
        }
    }
    lassign [final_database $run] round reason
    check {$round >= 1 && $reason ne ""} "final database of a round that committed (round $round, {$reason})"
    lassign [residual_of $run pinned_a crit_a] reason detail
    check_equal $reason TIMING "reason of the weakpoint pinned_a|crit_a"
    check_timing_detail $detail 1 crit_a
    check_equal [dict get $run status] 1 "exit status with a TIMING line left"
} -broken {
    # Report a round that kept every window on its first route
    wrap routes_of {run index} {
        set routes [@ORIGINAL@ $run $index]
        return [list [dict merge [lindex $routes 0] {named 0 named_timing 0}]]
    }
}

# With one round the named window's weakpoint ends as TIMING, with the state that was tried and its loss
test named_window_timing_residual {
    set run [repair_of named named_one {} {-rounds 1}]
    check_equal [llength [rounds_of $run]] 1 "rounds of a repair with -rounds 1"
    set routes [routes_of $run 1]
    check_equal [llength $routes] 2 "judged routes of round 1"
    check {[dict get [lindex $routes 0] named] >= 1} "windows named on the first route"
    check_equal [lindex [outcome_of $run 1] 0] committed "outcome of round 1"
    check_equal [lindex [final_database $run] 0] 1 "round of the final database"
    check_equal [moved_cells $run] free "cells moved in the final database"
    lassign [residual_of $run pinned_a crit_a] reason detail
    check_equal $reason TIMING "reason of the weakpoint pinned_a|crit_a"
    check_timing_detail $detail 1 crit_a
    check_equal [field [report $run] {final residuals TIMING} "report.json"] 1 "TIMING count under final.residuals"
    check_equal [dict get $run status] 1 "exit status with a TIMING line left"
} -broken {
    # Lose the loss from the detail
    wrap residual_of {run left right} {
        lassign [@ORIGINAL@ $run $left $right] reason detail
        return [list $reason [regsub -all {[-+]?[0-9.]+ ps} $detail {}]]
    }
}

# The chain case: each route names one window more, so after the second re-route a named window is left and the
# round is dropped; its unnamed window free is solved again in round 2
test chain_round_dropped {
    set run [repair_of chain chain]
    set routes [routes_of $run 1]
    check_equal [llength $routes] 3 "judged routes of round 1, at most three"
    check_equal [lmap route $routes {dict get $route windows}] {4 3 2} "windows of each route, less those named before"
    foreach route $routes {
        check {[dict get $route named] >= 1} "windows named on route [dict get $route route]"
    }
    lassign [outcome_of $run 1] outcome reason
    check_equal $outcome dropped "outcome of round 1"
    check {[string match "*named*" $reason]} "reason of the drop names the windows left ({$reason})"

    # Check that nothing of round 1 stands, and that round 2 committed the flip of free alone
    check_equal [moved_cells $run] free "cells moved in the final database"
    set routes [routes_of $run 2]
    check_equal [lmap route $routes {dict get $route windows}] 1 "windows routed in round 2"
    check_equal [lindex [outcome_of $run 2] 0] committed "outcome of round 2"
    check_equal [lindex [final_database $run] 0] 2 "round of the final database"
    foreach cell {crit_a crit_b crit_c} pinned {pinned_a pinned_b pinned_c} {
        lassign [residual_of $run $pinned $cell] reason detail
        check_equal $reason TIMING "reason of the weakpoint $pinned|$cell"
        check_timing_detail $detail 1 $cell
    }
} -broken {
    # Report round 1 as committed
    wrap outcome_of {run index} {
        return [list committed {no window named}]
    }
}

# A last round that loses hands back its input: with one round, the start itself
test last_round_hands_back_input {
    set run [repair_of chain chain_one {} {-rounds 1}]
    check_equal [llength [rounds_of $run]] 1 "rounds of a repair with -rounds 1"
    check_equal [lindex [outcome_of $run 1] 0] dropped "outcome of the last round"
    lassign [final_database $run] round reason
    check_equal $round 0 "round of the final database, the start"
    check {$reason ne ""} "reason of the final database"

    # Check that every cell and fill of the final database stands where it did at the start
    set start [placement_of [dict get $run db] 1]
    set final [placement_of [output $run final.odb] 1]
    check_equal [dict size $final] [dict size $start] "instances of the final database"
    dict for {name place} $start {
        check {[dict exists $final $name] && [dict get $final $name] eq $place} "place of $name in the final database"
    }
    set lines [lsearch -all -inline -regexp [tsv_lines [output $run changes.tsv]] {^(move|fill_remove|fill_insert) }]
    check_equal $lines {} "move and fill lines of the change list"
    progress "chain_one: [dict size $final] instances in place, no move line"
    check_equal [dict get $run status] 1 "exit status with weakpoints left"
} -broken {
    # Hand back the round's own layout
    wrap final_database {run} {return {1 {round 1 committed}}}
}

# The coupled case: the reroute of aggr runs beside vict, a net of the worst path that no moved cell is on, and
# slows it by about 15 ps. With the spread below that loss the coupling is searched and names the window.
test coupling_named_over_spread {
    set run [repair_of coupled coupled_narrow {reroute_spread_ns 0.005}]
    set first [lindex [routes_of $run 1] 0]
    check_equal [dict get $first windows] 1 "windows of the first route"
    check {[dict get $first named_coupled] >= 1} "windows named by coupling alone on the first route"
    check_equal [dict get $first named_timing] 0 "windows named by a lost path on the first route"
    set loss [number [dict get $first worst_loss_ns] worst_loss_ns]
    check {$loss > 0.005} "loss of the first route ($loss ns) above the spread of 0.005 ns"
    check {"func/slow" in [dict get $first scenes]} "func/slow among the scenes that lost timing ([dict get $first scenes])"

    # Check that the named window's flip does not stand
    check_equal [moved_cells $run] {} "cells moved in the final database"
    lassign [residual_of $run pinned_c mover_c] reason detail
    check_equal $reason TIMING "reason of the weakpoint pinned_c|mover_c"
    check_timing_detail $detail 1 mover_c
    check_equal [dict get $run status] 1 "exit status with a TIMING line left"
} -broken {
    # Set the spread above the loss
    wrap repair_of {name label {settings {}} {options {}}} {
        return [@ORIGINAL@ $name coupled_wide {reroute_spread_ns 0.03} $options]
    }
}

# With the spread above the loss the coupling is not searched, no window is named, and the round commits within
# the spread
test coupling_not_named_within_spread {
    set run [repair_of coupled coupled_wide {reroute_spread_ns 0.03}]
    set routes [routes_of $run 1]
    check_equal [llength $routes] 1 "judged routes of round 1"
    set route [lindex $routes 0]
    check_equal [dict get $route named] 0 "windows named"
    check_equal [dict get $route named_coupled] 0 "windows named by coupling alone"
    set loss [number [dict get $route worst_loss_ns] worst_loss_ns]
    check {$loss > 0.005 && $loss <= 0.03} "loss of the route ($loss ns) above 0.005 ns and within the spread of 0.03 ns"
    check_equal [lindex [outcome_of $run 1] 0] committed "outcome of round 1"
    check_equal [lindex [final_database $run] 0] 1 "round of the final database"
    check_equal [moved_cells $run] mover_c "cells moved in the final database"
    check_equal [dict get $run status] 0 "exit status"
} -broken {
    # Set the spread below the loss
    wrap repair_of {name label {settings {}} {options {}}} {
        return [@ORIGINAL@ $name coupled_narrow {reroute_spread_ns 0.005} $options]
    }
}

harness::finish
