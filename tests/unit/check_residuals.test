# Residual check tests

source [file join [file dirname [info script]] harness.tcl]

# Run the check and return its exit status and output
proc run_check {args} {
    set command [list tclsh [repo tools check_residuals.tcl] {*}$args]
    set status 0
    if {[catch {exec {*}$command 2>@1} output options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            fail "check_residuals did not run: $output"
        }
        set status [lindex $code 2]
    }
    return [list $status $output]
}

proc residual_check {expected residuals status} {
    return [run_check -expected [case check_residuals/$expected] -residuals [case check_residuals/$residuals] -status $status]
}

proc has_line {output pattern} {
    return [regexp -line -- $pattern $output]
}

proc check_pass {status output what} {
    check_equal $status 0 "exit status of $what"
    check {[has_line $output {^check_residuals: pass}]} "pass line of $what: $output"
    check {![has_line $output {^check_residuals: FAIL}]} "no failure line in $what: $output"
}

proc check_fail {status output pattern what} {
    check_equal $status 1 "exit status of $what"
    check {![has_line $output {^check_residuals: pass}]} "no pass line in $what: $output"
    check {[has_line $output "^check_residuals: FAIL.*$pattern"]} "failure line of $what matching {$pattern}: $output"
}

test exact_match_passes {
    progress "check_residuals on two counted residuals that are both listed"
    lassign [residual_check expected.tsv residuals.tsv 1] status output
    check_pass $status $output "the exact match"
    check {[has_line $output {known miss.*_101_.*_102_.*TIMING}]} "known miss line of _101_ _102_: $output"
    check {[has_line $output {known miss.*_103_.*_104_.*ROUTE}]} "known miss line of _103_ _104_: $output"
} -broken {
    redirect_case check_residuals/expected.tsv [broken_copy check_residuals/expected.tsv \
        {"_103_\t_104_\tROUTE\tevery clean configuration failed to route\n" ""} broken]
}

test unlisted_residual_fails {
    progress "check_residuals on a SEARCH_LIMIT residual that is not listed"
    lassign [residual_check expected.tsv extra_residuals.tsv 1] status output
    check_fail $status $output {left and not listed.*_107_.*_108_.*SEARCH_LIMIT} "the unlisted residual"
    check {[has_line $output {known miss.*_101_.*_102_.*TIMING}]} "known miss line beside the failure: $output"
} -broken {
    redirect_case check_residuals/extra_residuals.tsv [case check_residuals/residuals.tsv]
}

test listed_but_gone_fails {
    progress "check_residuals on a listed miss that is no longer left"
    lassign [residual_check stale_expected.tsv residuals.tsv 1] status output
    check_fail $status $output {listed but no longer left, take it off the list.*_109_.*_110_.*TIMING} "the stale entry"
} -broken {
    redirect_case check_residuals/stale_expected.tsv [case check_residuals/expected.tsv]
}

# The list must name each residual by its own left, right and reason
test match_by_left_right_and_reason {
    foreach {what mapping} {
        "another reason" {"_101_\t_102_\tTIMING" "_101_\t_102_\tSEARCH_LIMIT"}
        "left and right swapped" {"_101_\t_102_\tTIMING" "_102_\t_101_\tTIMING"}
    } {
        progress "check_residuals on a listed miss with $what"
        set expected [broken_copy check_residuals/expected.tsv $mapping [string map {" " _} $what]]
        lassign [run_check -expected $expected -residuals [case check_residuals/residuals.tsv] -status 1] status output
        check_fail $status $output {left and not listed.*_101_.*_102_.*TIMING} $what
        check {[has_line $output {^check_residuals: FAIL.*listed but no longer left}]} "stale line for $what: $output"
    }
} -broken {
    stub broken_copy {name mapping suffix} { return [case $name] }
}

# FIXED_PAIR and NO_LEGAL_MOVE stand in residuals.tsv and not in expected.tsv
test excused_residuals_not_compared {
    progress "check_residuals on unlisted FIXED_PAIR and NO_LEGAL_MOVE residuals"
    lassign [residual_check expected.tsv residuals.tsv 1] status output
    check_pass $status $output "the excused residuals"
    check {![regexp {_105_|TAP_412} $output]} "no line on an excused residual: $output"
} -broken {
    redirect_case check_residuals/residuals.tsv [broken_copy check_residuals/residuals.tsv \
        {"_106_\tNO_LEGAL_MOVE" "_106_\tSEARCH_LIMIT"} broken]
}

# Only counted residuals can match a listed miss, so a listed NO_LEGAL_MOVE one is never left and must come off
test listed_excused_residual_fails {
    progress "check_residuals on a list that names a NO_LEGAL_MOVE residual"
    lassign [residual_check excused_listed_expected.tsv residuals.tsv 1] status output
    check_fail $status $output {listed but no longer left, take it off the list.*_105_.*_106_.*NO_LEGAL_MOVE} "the listed excused residual"
} -broken {
    redirect_case check_residuals/excused_listed_expected.tsv [case check_residuals/expected.tsv]
}

test clean_repair_passes {
    foreach residuals {no_residuals.tsv excused_only.tsv} {
        progress "check_residuals on status 0 and $residuals with an empty list"
        lassign [residual_check empty_expected.tsv $residuals 0] status output
        check_pass $status $output "status 0 and $residuals"
    }
} -broken {
    redirect_case check_residuals/no_residuals.tsv [case check_residuals/extra_residuals.tsv]
    redirect_case check_residuals/excused_only.tsv [case check_residuals/residuals.tsv]
}

# Every counted residual here is listed, so only the status is wrong
test status_zero_with_counted_residual_fails {
    progress "check_residuals on status 0 with two counted residuals"
    lassign [residual_check expected.tsv residuals.tsv 0] status output
    check_fail $status $output {} "status 0 with counted residuals"
} -broken {
    redirect_case check_residuals/expected.tsv [case check_residuals/empty_expected.tsv]
    redirect_case check_residuals/residuals.tsv [case check_residuals/excused_only.tsv]
}

test status_one_without_counted_residual_fails {
    progress "check_residuals on status 1 with excused residuals only"
    lassign [residual_check empty_expected.tsv excused_only.tsv 1] status output
    check_fail $status $output {} "status 1 without counted residuals"
} -broken {
    redirect_case check_residuals/empty_expected.tsv [case check_residuals/expected.tsv]
    redirect_case check_residuals/excused_only.tsv [case check_residuals/residuals.tsv]
}

# The inputs pass with status 1, so only the status is wrong
test other_repair_status_fails {
    foreach value {2 3 -1 124 x 1.0 {}} {
        progress "check_residuals on repair status {$value}"
        lassign [residual_check expected.tsv residuals.tsv $value] status output
        check_equal $status 1 "exit status for repair status {$value}"
        set found 0
        foreach line [split $output \n] {
            if {[string match "check_residuals: FAIL*exited*" $line] && [string first "status $value" $line] >= 0} {
                set found 1
            }
        }
        check {$found} "line on repair status {$value}: $output"
    }
} -broken {
    wrap residual_check {expected residuals status} {@ORIGINAL@ $expected $residuals 1}
}

test malformed_expected_line_fails {
    foreach {what mapping} {
        "three fields" {"\tROUTE\tevery clean configuration failed to route" "\tROUTE"}
        "spaces for tabs" {"_103_\t_104_\tROUTE\t" "_103_ _104_ ROUTE "}
    } {
        progress "check_residuals on an expected line with $what"
        set expected [broken_copy check_residuals/expected.tsv $mapping [string map {" " _} $what]]
        lassign [run_check -expected $expected -residuals [case check_residuals/residuals.tsv] -status 1] status output
        check_fail $status $output {} "an expected line with $what"
    }
} -broken {
    stub broken_copy {name mapping suffix} { return [case $name] }
}

test residuals_without_header_fails {
    foreach {what mapping} {
        "no header" {"x_um\ty_um\trule\tleft\tright\treason\tdetail\n" ""}
        "left and right swapped in the header" {"\tleft\tright\t" "\tright\tleft\t"}
        "a commented header" {"x_um\ty_um" "# x_um\ty_um"}
    } {
        progress "check_residuals on a residual list with $what"
        set residuals [broken_copy check_residuals/residuals.tsv $mapping [string map {" " _} $what]]
        lassign [run_check -expected [case check_residuals/expected.tsv] -residuals $residuals -status 1] status output
        check_fail $status $output {} "a residual list with $what"
    }
} -broken {
    stub broken_copy {name mapping suffix} { return [case $name] }
}

test short_residual_line_fails {
    progress "check_residuals on a residual line of five fields"
    set residuals [broken_copy check_residuals/residuals.tsv {"\tm1_tip\t_101_" "\t_101_" "\tTIMING\tevery state tried lost setup WNS: setup func/typical -4.1 ps" "\tTIMING"} short]
    lassign [run_check -expected [case check_residuals/expected.tsv] -residuals $residuals -status 1] status output
    check_fail $status $output {} "a residual line of five fields"
} -broken {
    stub broken_copy {name mapping suffix} { return [case $name] }
}

# Return a path in the build folder where no file stands
proc absent {name} {
    set path [scratch missing $name]
    file delete $path
    return $path
}

test missing_residuals_fails {
    progress "check_residuals without its residual list"
    lassign [run_check -expected [case check_residuals/expected.tsv] -residuals [absent residuals.tsv] -status 1] status output
    check_fail $status $output {} "a missing residual list"
} -broken {
    stub absent {name} { return [case check_residuals/$name] }
}

test missing_expected_fails {
    progress "check_residuals without its list of known misses"
    lassign [run_check -expected [absent expected.tsv] -residuals [case check_residuals/residuals.tsv] -status 1] status output
    check_fail $status $output {} "a missing list of known misses"
} -broken {
    stub absent {name} { return [case check_residuals/$name] }
}

test bad_options_print_usage {
    set expected [case check_residuals/expected.tsv]
    set residuals [case check_residuals/residuals.tsv]
    foreach arguments [list \
        {} \
        [list -expected $expected -residuals $residuals] \
        [list -expected $expected -status 1] \
        [list -residuals $residuals -status 1] \
        [list -expected $expected -residuals $residuals -status 1 -rounds 1] \
        [list -expected $expected -residuals $residuals -stat 1] \
        [list $expected $residuals 1]] {
        progress "check_residuals with options {[string map [list [repo]/ {}] $arguments]}"
        lassign [run_check {*}$arguments] status output
        check_equal $status 2 "exit status for {$arguments}"
        check {[string match -nocase "*usage*" $output]} "usage message for {$arguments}: $output"
    }
} -broken {
    wrap run_check {args} {@ORIGINAL@ -expected [case check_residuals/expected.tsv] -residuals [case check_residuals/residuals.tsv] -status 1}
}

harness::finish
