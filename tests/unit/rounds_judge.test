# Rounds as transactions: losses that name no window, the change error and the time budget

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]
source [file join [file dirname [info script]] txn.tcl]
tool_source markers

# The reshape case: the reroute of the neighbour far loses about 2.4 ps at the slow corner and names no window
test unnamed_loss_within_spread_commits {
    set run [repair_of reshape reshape_wide {reroute_spread_ns 0.005}]
    set routes [routes_of $run 1]
    check_equal [llength $routes] 1 "judged routes of round 1"
    set route [lindex $routes 0]
    check_equal [dict get $route named] 0 "windows named"
    set loss [number [dict get $route worst_loss_ns] worst_loss_ns]
    check {$loss > 0.0001 && $loss <= 0.005} "loss of the route ($loss ns) above rounding and within the spread of 0.005 ns"
    check {"func/slow" in [dict get $route scenes]} "func/slow among the scenes that lost timing ([dict get $route scenes])"
    check_equal [lindex [outcome_of $run 1] 0] committed "outcome of round 1"
    check_equal [lindex [final_database $run] 0] 1 "round of the final database"
    check_equal [moved_cells $run] mover "cells moved in the final database"
    check_equal [dict get $run status] 0 "exit status"
} -broken {
    # Report the loss as named
    wrap routes_of {run index} {
        return [lmap route [@ORIGINAL@ $run $index] {dict merge $route {named 1 named_timing 1}}]
    }
}

# With the spread below the loss the round is dropped, and the repair ends rather than route the same batch again
test unnamed_loss_over_spread_drops {
    set run [repair_of reshape reshape_narrow {reroute_spread_ns 0.001}]
    set routes [routes_of $run 1]
    check_equal [llength $routes] 1 "judged routes of round 1, since a re-route of the same batch is never made"
    check_equal [dict get [lindex $routes 0] named] 0 "windows named"
    set loss [number [dict get [lindex $routes 0] worst_loss_ns] worst_loss_ns]
    check {$loss > 0.001} "loss of the route ($loss ns) above the spread of 0.001 ns"
    lassign [outcome_of $run 1] outcome reason
    check_equal $outcome dropped "outcome of round 1"
    check {[string match "*spread*" $reason]} "reason of the drop names the spread ({$reason})"

    # Check that no later round routed the batch again
    foreach round [lrange [rounds_of $run] 1 end] {
        if {[dict exists $round routes]} {
            check_equal [llength [dict get $round routes]] 0 "routes of round [dict get $round round]"
        }
    }
    check_equal [lindex [final_database $run] 0] 0 "round of the final database, the start"
    check_equal [moved_cells $run] {} "cells moved in the final database"
    residual_of $run pinned_w mover
    check_equal [dict get $run status] 1 "exit status with the weakpoint left"
} -broken {
    # Report a second route of the same batch
    wrap routes_of {run index} {
        set routes [@ORIGINAL@ $run $index]
        return [concat $routes [list [dict merge [lindex $routes 0] {route 2}]]]
    }
}

# The alternate case: every route of its window loses about 2.4 ps with no window named, so each dropped round
# excludes the state that it routed and the next round routes the window with another state
test unnamed_loss_drop_tries_other_state {
    set run [repair_of alternate alternate]
    set routes [routes_of $run 1]
    check_equal [llength $routes] 1 "judged routes of round 1"
    check_equal [dict get [lindex $routes 0] named] 0 "windows named in round 1"
    set loss [number [dict get [lindex $routes 0] worst_loss_ns] worst_loss_ns]
    check {$loss > 0.001} "loss of round 1 ($loss ns) above the spread of 0.001 ns"
    lassign [outcome_of $run 1] outcome reason
    check_equal $outcome dropped "outcome of round 1"
    check {[string match "*spread*" $reason]} "reason of the drop names the spread ({$reason})"

    # Check that round 2 routed the window again
    set routes [routes_of $run 2]
    check_equal [lmap route $routes {dict get $route windows}] 1 "windows routed in round 2"

    # Read the states tried from the detail, each with its round and the reason of its drop
    lassign [residual_of $run away near] reason detail
    check_equal $reason TIMING "reason of the weakpoint away|near"
    set states {}
    foreach entry [split $detail ";"] {
        if {![regexp {^\s*r([0-9]+) ([^:]+): (.*)$} $entry -> round moves cause]} {
            fail "unparsed state in the detail: {$entry}"
        }
        check {![dict exists $states $round]} "one state for round $round in the detail"
        check {[string match "*dropped*spread*" $cause]} "reason of the drop of round $round ({$cause})"
        dict set states $round $moves
    }
    progress "alternate: states tried [join [lmap {round moves} $states {string cat r$round { } $moves}] {; }]"
    check {[dict exists $states 1] && [dict exists $states 2]} "states of rounds 1 and 2 in the detail"
    check {[dict get $states 1] ne [dict get $states 2]} "round 2 routes another state than round 1"
    check_equal [llength [lsort -unique [dict values $states]]] [dict size $states] "states routed once each"

    # Check that every round that routed was judged once, dropped for the spread and listed in the detail
    foreach round [rounds_of $run] {
        set index [dict get $round round]
        if {![dict exists $round routes] || ![llength [dict get $round routes]]} {
            continue
        }
        progress "alternate round $index moves: [field $round moves "round $index"]"
        check_equal [llength [dict get $round routes]] 1 "judged routes of round $index"
        check_equal [dict get [lindex [dict get $round routes] 0] named] 0 "windows named in round $index"
        lassign [outcome_of $run $index] outcome reason
        check {$outcome eq "dropped" && [string match "*spread*" $reason]} "drop of round $index for the spread"
        check {[dict exists $states $index]} "state of round $index in the detail"
    }

    # Check that nothing stands and that the change list accepts the weakpoint with the same detail
    check_equal [lindex [final_database $run] 0] 0 "round of the final database, the start"
    check_equal [moved_cells $run] {} "cells moved in the final database"
    set accepted {}
    foreach line [tsv_lines [output $run changes.tsv]] {
        check {[lindex $line 0] ne "move"} "no move line in the change list ({$line})"
        if {[lindex $line 0] eq "accept" && [lrange $line 2 3] eq {away near}} {
            lappend accepted $line
        }
    }
    check_equal [llength $accepted] 1 "accept lines of away|near in the change list"
    check_equal [lindex $accepted 0 1] TIMING "reason of the accept line of away|near"
    check_equal [lindex $accepted 0 end] $detail "detail of the accept line of away|near"
    check_equal [dict get $run status] 1 "exit status with the weakpoint left"
} -broken {
    # Report no route after round 1, as a repair that ends at the first drop
    wrap routes_of {run index} {
        if {$index > 1} {
            return {}
        }
        return [@ORIGINAL@ $run $index]
    }
}

# The re-route drop case: the first route names crit_c's window by its lost path, and the re-route of the window
# away|near alone loses about 2.4 ps with no window named, so the round is dropped. The next round must route that
# window with another state, since the same batch would lose the same again.
test reroute_unnamed_drop_changes_batch {
    set run [repair_of redrop redrop]
    set routes [routes_of $run 1]
    check_equal [llength $routes] 2 "judged routes of round 1"
    lassign $routes first second
    check_equal [dict get $first windows] 2 "windows of the first route"
    check {[dict get $first named] >= 1 && [dict get $first named_timing] >= 1} "windows named by a lost path on the first route"
    check_equal [dict get $second windows] 1 "windows of the re-route, without the named one"
    check_equal [dict get $second named] 0 "windows named on the re-route"
    set loss [number [dict get $second worst_loss_ns] worst_loss_ns]
    check {$loss > 0.001} "loss of the re-route ($loss ns) above the spread of 0.001 ns"
    lassign [outcome_of $run 1] outcome reason
    check_equal $outcome dropped "outcome of round 1"
    check {[string match "*spread*" $reason]} "reason of the drop names the spread ({$reason})"

    # Read the states tried for away|near from the detail, each with its round
    lassign [residual_of $run away near] reason detail
    check_equal $reason TIMING "reason of the weakpoint away|near"
    set states {}
    foreach entry [split $detail ";"] {
        if {![regexp {^\s*r([0-9]+) ([^:]+): (.*)$} $entry -> round moves cause]} {
            fail "unparsed state in the detail: {$entry}"
        }
        check {![dict exists $states $round]} "one state for round $round in the detail"
        dict set states $round [list $moves $cause]
    }
    progress "redrop: states of away|near [join [lmap {round state} $states {string cat r$round { } [lindex $state 0]}] {; }]"
    check {[dict exists $states 1]} "state of round 1 in the detail"
    check {[string match "*dropped*spread*" [lindex [dict get $states 1] 1]]} "reason of the drop of round 1 ([lindex [dict get $states 1] 1])"

    # Check that round 2 routed away|near alone, with another state than the dropped re-route
    set routes [routes_of $run 2]
    check {[llength $routes] >= 1} "routes of round 2, since away|near has states left"
    check_equal [dict get [lindex $routes 0] windows] 1 "windows of the first route of round 2, crit_c's having no state left"
    check {[dict exists $states 2]} "state of round 2 in the detail"
    set dropped [lindex [dict get $states 1] 0]
    set next [lindex [dict get $states 2] 0]
    check {$next ne $dropped} "round 2 routes another state than the re-route of round 1 ({$next} against {$dropped})"
    set moves [lmap state [dict values $states] {lindex $state 0}]
    check_equal [llength [lsort -unique $moves]] [llength $moves] "states of away|near routed once each"

    # Check that crit_c's flip was tried in round 1 alone and that nothing stands
    lassign [residual_of $run pinned_c crit_c] reason detail
    check_equal $reason TIMING "reason of the weakpoint pinned_c|crit_c"
    check_timing_detail $detail 1 crit_c
    check_equal [regexp -all {\mr[0-9]+ } $detail] 1 "states of pinned_c|crit_c in the detail ({$detail})"
    check_equal [lindex [final_database $run] 0] 0 "round of the final database, the start"
    check_equal [moved_cells $run] {} "cells moved in the final database"
    check_equal [dict get $run status] 1 "exit status with the weakpoints left"
} -broken {
    # Report round 2 as a route of the dropped re-route's state
    wrap residual_of {run left right} {
        lassign [@ORIGINAL@ $run $left $right] reason detail
        if {[regexp {^\s*r1 ([^:]+):} $detail -> moves]} {
            regsub {\mr2 [^:]+:} $detail "r2 $moves:" detail
        }
        return [list $reason $detail]
    }
}

# The gain case: the flip of mover_g gains about 1 ps on the worst path. With no change error it commits; with an
# error of 5 ps the gain is treated as a loss and its window is named.
test small_gain_commits_without_error {
    set run [repair_of gain gain_plain {change_error_ns 0.0} {-rounds 5 -minutes 30}]
    set routes [routes_of $run 1]
    check_equal [llength $routes] 1 "judged routes of round 1"
    check_equal [dict get [lindex $routes 0] named] 0 "windows named"
    check_equal [lindex [outcome_of $run 1] 0] committed "outcome of round 1"
    set slack [field [round_of $run 1] {slack func/slow} "round 1"]
    set gain [expr {[dict get $slack setup_wns_ns] - [dict get $slack start_setup_wns_ns]}]
    progress "gain_plain: setup WNS at func/slow changed by [format %.4f $gain] ns"
    check {$gain > 0.0001} "the flip gains setup slack at func/slow"
    check_equal [moved_cells $run] {free mover_g} "cells moved in the final database"
    set budget [field [report $run] {final budget} "report.json"]
    check {[field $budget minutes final.budget] == 30} "time budget of -minutes 30 in final.budget ($budget)"
    check_equal [dict get $run status] 0 "exit status"
} -broken {
    # Report a change of no slack
    wrap round_of {run index} {
        set round [@ORIGINAL@ $run $index]
        dict set round slack func/slow setup_wns_ns [dict get $round slack func/slow start_setup_wns_ns]
        return $round
    }
}

test small_gain_named_under_change_error {
    set run [repair_of gain gain_error {change_error_ns 0.005}]
    set routes [routes_of $run 1]
    check_equal [llength $routes] 2 "judged routes of round 1"
    set first [lindex $routes 0]
    check {[dict get $first named] >= 1 && [dict get $first named_timing] >= 1} "windows named by a lost path on the first route"
    check_equal [dict get [lindex $routes 1] named] 0 "windows named on the re-route"
    lassign [outcome_of $run 1] outcome reason
    check_equal $outcome committed "outcome of round 1"
    set left [dict get $first named]
    check_equal $reason "no window named after $left were left out" "reason of the commit, with the windows left out"
    check_equal [moved_cells $run] free "cells moved in the final database"
    lassign [residual_of $run pinned_g mover_g] reason detail
    check_equal $reason TIMING "reason of the weakpoint pinned_g|mover_g"
} -broken {
    # Leave the error at zero
    wrap repair_of {name label {settings {}} {options {}}} {
        return [@ORIGINAL@ $name gain_plain {change_error_ns 0.0} {-rounds 5 -minutes 30}]
    }
}

# The miss case with a table that calls the flip of nor_m clean: the deck flags it after round 1, and a budget that
# the first round alone overruns leaves it to no round
proc miss_table {} {
    set lines [split [read_file [repo tables asap7.pairs]] \n]
    set kept [lsearch -all -inline -not -regexp $lines "^flag\tp0015\tp0314\t"]
    if {[llength $kept] != [llength $lines] - 1} {
        fail "tables/asap7.pairs has no single flag line for p0015 p0314"
    }
    return [write_file [scratch miss.pairs] [join $kept \n]]
}

test budget_ends_before_round_two {
    set run [repair_of miss miss_budget [list table [miss_table]] {-minutes 0.05}]
    set routes [routes_of $run 1]
    check_equal [llength $routes] 1 "judged routes of round 1"
    foreach round [lrange [rounds_of $run] 1 end] {
        if {[dict exists $round routes]} {
            check_equal [llength [dict get $round routes]] 0 "routes of round [dict get $round round]"
        }
    }
    set budget [field [report $run] {final budget} "report.json"]
    progress "miss_budget: final.budget $budget"
    check {[field $budget minutes final.budget] == 0.05} "time budget of -minutes 0.05"
    check {[field $budget rounds_left final.budget] >= 1} "rounds that the count still allowed"
    lassign [residual_of $run pinned_m nor_m] reason detail
    check_equal $reason BUDGET "reason of the weakpoint pinned_m|nor_m, found after round 1"
    check_equal [field [report $run] {final residuals BUDGET} "report.json"] 1 "BUDGET count under final.residuals"
    check_equal [dict get $run status] 1 "exit status with a BUDGET line left"
} -broken {
    # Give the repair the full table, so that no match is left
    wrap miss_table {} {return [repo tables asap7.pairs]}
}

# A time budget must be a positive number, and the round count 1 to 5. The refusals are judged against a repair
# that accepted -rounds 5 and -minutes 30, since a tool without the options refuses every value.
test options_checked {
    set run [repair_of gain gain_plain {change_error_ns 0.0} {-rounds 5 -minutes 30}]
    check_equal [dict get $run status] 0 "exit status of a repair with -rounds 5 -minutes 30"
    check {[field [report $run] {final budget rounds_left} "report.json"] == 4} "rounds that the count of 5 still allowed after one"
    set db [case_start miss]
    set config [case txn_miss.config]
    foreach value {0 -2 abc} {
        set message [refuses minutes_$value $db repair -config $config -minutes $value]
        check {[string match "*-minutes*" $message]} "error line of -minutes $value names the option ({$message})"
    }
    set message [refuses rounds_6 $db repair -config $config -rounds 6]
    check {[string match "*-rounds*" $message]} "error line of -rounds 6 names the option ({$message})"
} -broken {
    accepting_tool
}

harness::finish
