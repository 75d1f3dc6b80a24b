# Bad input tests of bin/abutfix

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]
tool_source table

set config [case routed_case.config]

# Database faults
test rotated_cell {
    set db [alter [start] [scratch rotated.odb] rotate c]
    refuses rotated_cell $db repair -config $::config
} -broken {
    accepting_tool
}

test unplaced_cell {
    set db [alter [start] [scratch unplaced.odb] unplace c]
    refuses unplaced_cell $db repair -config $::config
} -broken {
    littering_tool
}

test overlapping_cells {
    set db [alter [start] [scratch overlapping.odb] overlap d c]
    refuses overlapping_cells $db repair -config $::config
} -broken {
    accepting_tool
}

test unrouted_database {
    set db [alter [start] [scratch unrouted.odb] unroute]
    refuses unrouted_database $db repair -config $::config
} -broken {
    littering_tool
}

# Configuration faults
test missing_mode {
    refuses missing_mode [start] repair -config [config_without no_mode mode]
} -broken {
    accepting_tool
}

test missing_fast_corner {
    set text [read_file [case routed_case.config]]
    set fast [lsearch -inline [split $text \n] "corner fast *"]
    refuses missing_fast_corner [start] repair -config [config_with no_fast [list $fast\n ""]]
} -broken {
    littering_tool
}

test missing_sdc_file {
    refuses missing_sdc_file [start] repair -config [config_with no_sdc {routed_case.sdc no_such_file.sdc}]
} -broken {
    accepting_tool
}

test unreadable_sdc_file {
    set broken [write_file [scratch broken.sdc] "[read_file [case routed_case.sdc]]\nset_input_delay 100 -clock clk \[get_ports in\n"]
    set message [refuses unreadable_sdc_file [start] repair -config [config_with broken_sdc [list tests/cases/routed_case.sdc $broken]]]
    check {[string match "*constraints of mode func cannot be read*STA-*" $message]} "error line names the mode and the reader's error: $message"
} -broken {
    accepting_tool
}

test missing_liberty_file {
    refuses missing_liberty_file [start] repair \
        -config [config_with no_liberty {SEQ_RVT_FF_nldm_220123.lib SEQ_RVT_FF_nldm_missing.lib}]
} -broken {
    littering_tool
}

test unknown_config_key {
    set path [write_file [scratch unknown_key.config] "[read_file [case routed_case.config]]\nwindow_sites 4\n"]
    refuses unknown_config_key [start] repair -config $path
} -broken {
    accepting_tool
}

# Option faults
test bad_round_and_budget_options {
    foreach {name option value} {rounds_zero -rounds 0 rounds_six -rounds 6 minutes_zero -minutes 0
            minutes_negative -minutes -5 minutes_word -minutes soon} {
        refuses $name [start] repair -config $::config $option $value
    }
} -broken {
    accepting_tool
}

# Pair table faults, each in a copy of the real table
proc table_copy {name mapping} {
    set text [read_file [repo tables asap7.pairs]]
    lassign $mapping pattern replacement
    set changed [regsub -line $pattern $text $replacement]
    if {$changed eq $text} {
        fail "table_copy $name changed nothing"
    }
    set path [write_file [scratch $name.pairs] $changed]
    return [config_with $name [list tables/asap7.pairs $path]]
}

test table_other_kit {
    refuses table_other_kit [start] repair -config [table_copy other_kit {{^kit\t.*$} "kit\tihp-sg13g2"}]
} -broken {
    accepting_tool
}

test table_other_deck {
    refuses table_other_deck [start] repair \
        -config [table_copy other_deck [list {^deck\t[0-9a-f]+\t} "deck\t[string repeat 0 64]\t"]]
} -broken {
    littering_tool
}

test table_other_site {
    refuses table_other_site [start] repair -config [table_copy other_site {{^site_width_um\t.*$} "site_width_um\t0.048"}]
} -broken {
    accepting_tool
}

test table_unparsable {
    refuses table_unparsable [start] repair -config [table_copy unparsable {{^(flag\t\S+)\t} "\\1 "}]
} -broken {
    littering_tool
}

# Change list for another start
proc change_list {db hash move_x} {
    set lines [dump $db]
    set c [lsearch -inline -regexp $lines {^inst c }]
    lassign $c - name master orient x y
    set flip [dict get {N FN FN N FS S S FS} $orient]
    set text "# abutfix change list\nstart_db\t$hash\ntable\t[sha256 [repo tables asap7.pairs]]\n"
    append text "deck\t[sha256 [repo deck asap7_abutment.drc]]\ndbu_per_um\t1000\n"
    append text "move\t$name\t$master\t$orient\t[expr {$x + $move_x}]\t$y\t$flip\t[expr {$x + $move_x}]\t$y\n"
    return [write_file [scratch changes_[incr ::change_lists].tsv] $text]
}

test changes_other_start_hash {
    set db [start]
    set changes [change_list $db [string repeat 0 64] 0]
    refuses changes_other_start_hash $db replay -config $::config -changes $changes
} -broken {
    accepting_tool
}

test changes_other_start_place {
    set db [start]
    set changes [change_list $db [sha256 $db] 54]
    refuses changes_other_start_place $db replay -config $::config -changes $changes
} -broken {
    littering_tool
}

test changes_missing_fill {
    set db [start]
    set changes [change_list $db [sha256 $db] 0]
    set text "[read_file $changes]fill_remove\tno_such_fill\tFILLER_ASAP7_75t_R\tN\t1080\t1080\n"
    refuses changes_missing_fill $db replay -config $::config -changes [write_file $changes $text]
} -broken {
    accepting_tool
}

harness::finish
