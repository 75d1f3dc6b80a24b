# Rounds as transactions: windows named for the rules on IHP SG13G2

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]

# The builder of this case is txn_antenna.tcl
proc case_builder {} {
    return txn_antenna.tcl
}
source [file join [file dirname [info script]] txn.tcl]

# The antenna case: the reroute of the neighbour over breaks the antenna rule, and no moved cell is on over, so the
# window whose rerouted net lies beside it is named, and the re-route without it commits the flip of mover_f
test neighbour_antenna_names_window {
    set run [repair_of antenna antenna]
    set routes [routes_of $run 1]
    check_equal [llength $routes] 2 "judged routes of round 1"
    lassign $routes first second
    check_equal [dict get $first windows] 2 "windows of the first route"
    check_equal [dict get $first named] 1 "windows named on the first route"
    check_equal [dict get $first named_rules] 1 "windows named by a router or antenna violation"
    check_equal [dict get $second windows] 1 "windows of the re-route"
    check_equal [dict get $second named] 0 "windows named on the re-route"
    check_equal [lindex [outcome_of $run 1] 0] committed "outcome of round 1"
    check_equal [field [round_of $run 1] antenna_new_left "round 1"] 0 "new antenna violations in the committed database"
    check_equal [moved_cells $run] mover_f "cells moved in the final database"
    lassign [residual_of $run mover snk2] reason detail
    check_equal $reason ROUTE "reason of the weakpoint mover|snk2, which only the rules named"
    check {[string match "*r1*mover*" $detail]} "the detail names round 1 and the move of mover ({$detail})"
} -broken {
    # Report a first route that named nothing for the rules
    wrap routes_of {run index} {
        set routes [@ORIGINAL@ $run $index]
        return [lreplace $routes 0 0 [dict merge [lindex $routes 0] {named 0 named_rules 0}]]
    }
}

harness::finish
