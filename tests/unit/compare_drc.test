# Stock DRC comparison tests

source [file join [file dirname [info script]] harness.tcl]

# Run the comparison on case files and return its exit status and output
proc compare {start start_cells other other_cells} {
    set command [list tclsh [repo tools compare_drc.tcl] -start $start -start-cells $start_cells \
        -other $other -other-cells $other_cells -name other]
    set status 0
    if {[catch {exec {*}$command 2>@1} output options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            fail "compare_drc did not run: $output"
        }
        set status [lindex $code 2]
    }
    return [list $status $output]
}

proc case_compare {} {
    set folder compare_drc
    return [compare [case $folder/start.markers.tsv] [case $folder/start.cells.tsv] \
        [case $folder/other.markers.tsv] [case $folder/other.cells.tsv]]
}

proc count_line {output rule} {
    return [lindex [regexp -line -inline "^$rule\\s.*$" $output] 0]
}

test same_layout_passes {
    progress "compare_drc on the start against itself"
    set start [case compare_drc/start.markers.tsv]
    set cells [case compare_drc/start.cells.tsv]
    lassign [compare $start $cells $start $cells] status output
    check_equal $status 0 "exit status"
    check {[regexp -line {^PASS  stock DRC of other: 0 new, 0 gone$} $output]} "verdict line"
} -broken {
    redirect_case compare_drc/start.markers.tsv [broken_copy compare_drc/start.markers.tsv {"# end\n" ""}]
}

# u1 is moved and mirrored, so its own marker must be matched in its frame
test moved_cell_keeps_its_marker {
    progress "compare_drc on a moved and mirrored cell"
    lassign [case_compare] status output
    check_equal [count_line $output LIG.S.4-5] "LIG.S.4-5                   2        2      0      0" "LIG.S.4-5 counts"
    check_equal [count_line $output M1.S.2] "M1.S.2                      1        1      0      0" "M1.S.2 counts"
    check {![regexp -line {^NEW  LIG} $output]} "no new LIG marker"
} -broken {
    redirect_case compare_drc/other.cells.tsv [broken_copy compare_drc/other.cells.tsv {"CORE\tMY\t2000" "CORE\tR0\t2000"}]
}

# A wire marker over a moved cell stays on the die, and half a nanometre of jitter is tolerated
test wire_marker_stays_on_the_die {
    progress "compare_drc on wire markers"
    lassign [case_compare] status output
    check_equal [count_line $output M4.S.5] "M4.S.5                      2        2      0      0" "M4.S.5 counts"
} -broken {
    redirect_case compare_drc/other.markers.tsv [broken_copy compare_drc/other.markers.tsv {"5.00050\t5.00000\t5.04050" "5.00150\t5.00000\t5.04150"}]
}

test new_marker_fails {
    progress "compare_drc with a new M4.S.3 marker"
    lassign [case_compare] status output
    check_equal $status 1 "exit status"
    check {[regexp -line {^NEW  M4.S.3 7.0000 7.0000 7.0400 7.0200  die, nets not looked up} $output]} "new marker line"
    check {[regexp -line {^GONE V2.M3.AUX.2 8.0000 8.0000 8.0180 8.0180  die$} $output]} "gone marker line"
    check {[regexp -line {^FAIL  stock DRC of other: 1 new, 1 gone$} $output]} "verdict line"
} -broken {
    redirect_case compare_drc/other.markers.tsv [broken_copy compare_drc/other.markers.tsv {"M4.S.3\t7.00000" "V2.M3.AUX.2\t8.00000" "7.00000\t7.04000\t7.02000" "8.00000\t8.01800\t8.01800"}]
}

test swapped_fill_matches_by_master {
    progress "compare_drc on fill taken out and put back elsewhere"
    lassign [case_compare] status output
    check {[regexp -line {^compare_drc: 1 markers of fill that was removed and put back elsewhere} $output]} "swap line"
    check {![regexp -line {^NEW  LIG.S.4-5} $output]} "no new marker in the fill"
} -broken {
    redirect_case compare_drc/other.cells.tsv [broken_copy compare_drc/other.cells.tsv {"DECAPx1_ASAP7_75t_R\tCORE_SPACER" "DECAPx2_ASAP7_75t_R\tCORE_SPACER"}]
}

# Input that cannot be read stops the comparison with exit status 2
proc refuses {what path pattern} {
    progress "compare_drc on $what"
    set folder compare_drc
    lassign [compare $path [case $folder/start.cells.tsv] [case $folder/other.markers.tsv] [case $folder/other.cells.tsv]] status output
    check_equal $status 2 "exit status for $what"
    check {[string match $pattern $output]} "message for $what: $output"
}

test unparsed_marker_line {
    refuses "an unparsed line" [broken_copy compare_drc/start.markers.tsv {"8.00000\t8.01800\t8.01800" "8.00000\tsomewhere\t8.01800"} unparsed] \
        "*cannot read *: V2.M3.AUX.2*somewhere*"
} -broken {
    proc refuses {args} {
        lassign [case_compare] status output
        check_equal $status 2 "exit status"
    }
}

test list_without_end {
    refuses "a list without its end line" [broken_copy compare_drc/start.markers.tsv {"# end\n" ""} cut] "*has no end line*"
} -broken {
    proc broken_copy {name mapping suffix} { return [case $name] }
}

test lists_of_other_decks {
    refuses "a list of another deck" [broken_copy compare_drc/start.markers.tsv {"asap7.lydrc 0000" "asap7.lydrc 1111"} deck] "*differ in their deck*"
} -broken {
    proc broken_copy {name mapping suffix} { return [case $name] }
}

test missing_cell_table {
    progress "compare_drc without its cell table"
    set folder compare_drc
    lassign [compare [case $folder/start.markers.tsv] [scratch no_such.cells.tsv] [case $folder/other.markers.tsv] [case $folder/other.cells.tsv]] status output
    check_equal $status 2 "exit status"
    check {[string match "*no_such.cells.tsv is missing*" $output]} "message: $output"
} -broken {
    proc scratch {args} { return [case compare_drc/start.cells.tsv] }
}

harness::finish
