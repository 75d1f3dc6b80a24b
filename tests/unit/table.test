# Pair table tests

source [file join [file dirname [info script]] harness.tcl]
tool_source table

proc base {} {
    return [abutfix::table::read [case unit.pairs]]
}

# Write a copy of unit.pairs without the header line of one key
proc without_header {key} {
    set kept {}
    set found 0
    foreach line [split [read_file [case unit.pairs]] \n] {
        if {[lindex [split $line \t] 0] eq $key} {
            set found 1
            continue
        }
        lappend kept $line
    }
    if {!$found} {
        fail "unit.pairs has no $key line"
    }
    return [write_file [scratch no_$key.pairs] [join $kept \n]]
}

# Write a copy of unit.pairs with one more line at its end
proc with_line {tag line} {
    return [write_file [scratch bad_$tag.pairs] "[read_file [case unit.pairs]]$line\n"]
}

proc rules {table left left_orient right right_orient} {
    return [lsort [abutfix::table::verdict $table $left $left_orient $right $right_orient]]
}

set inv INVx1_ASAP7_75t_R
set inv2 INVx2_ASAP7_75t_R
set nand NAND2xp5_ASAP7_75t_R

# Reading
test read_valid {
    set table [base]
    check_equal [rules $table $::inv N $::nand N] m1_tip "INVx1 N | NAND2xp5 N"
} -broken {
    redirect_case unit.pairs [with_line orient "edge\tINVx3_ASAP7_75t_R\tR90\tp0011\tp0012"]
}

foreach key {kit site_width_um row_height_um reach_um deck gds lef} {
    test missing_header_$key [string map [list @KEY@ $key] {
        set path [without_header @KEY@]
        check_error {abutfix::table::read $path} * "table without its @KEY@ line"
    }] -broken {
        stub without_header {key} {return [case unit.pairs]}
    }
}

set unparsable {
    edge_short   "edge\tINVx3_ASAP7_75t_R\tN\tp0011"
    edge_orient  "edge\tINVx3_ASAP7_75t_R\tR90\tp0011\tp0012"
    flag_short   "flag\tp0012"
    unknown_word "pair\tp0012\tp0021\tm1_tip"
    site_text    "site_width_um\twide"
    no_tabs      "edge INVx3_ASAP7_75t_R N p0011 p0012"
}
foreach {tag line} $unparsable {
    test unparsable_$tag [string map [list @TAG@ $tag @LINE@ [list $line]] {
        set path [with_line @TAG@ @LINE@]
        check_error {abutfix::table::read $path} * "table with the line {@LINE@}"
    }] -broken {
        stub with_line {tag line} {return [case unit.pairs]}
    }
}

test empty_file {
    set path [write_file [scratch empty.pairs] ""]
    check_error {abutfix::table::read $path} * "empty table"
} -broken {
    stub write_file {path text} {return [case unit.pairs]}
}

# Verdicts in rows of orientation N
test verdict_n_rows {
    set table [base]
    check_equal [rules $table $::inv N $::nand N] m1_tip "INVx1 N | NAND2xp5 N"
    check_equal [rules $table $::inv FN $::nand FN] {m1_tip v0_cluster} "INVx1 FN | NAND2xp5 FN"
    check_equal [rules $table $::inv N $::nand FN] {} "INVx1 N | NAND2xp5 FN"
    check_equal [rules $table $::inv FN $::nand N] {} "INVx1 FN | NAND2xp5 N"
    check_equal [rules $table $::nand N $::inv N] m1_tip "NAND2xp5 N | INVx1 N"
    check_equal [rules $table $::nand FN $::inv FN] {} "NAND2xp5 FN | INVx1 FN"
    check_equal [rules $table $::inv N $::inv N] {} "INVx1 N | INVx1 N"
} -broken {
    redirect_case unit.pairs [broken_copy unit.pairs [list "p0011\tp0023\tm1_tip,v0_cluster" "p0011\tp0023\tm1_tip"]]
}

# Verdicts in rows of orientation FS
test verdict_fs_rows {
    set table [base]
    check_equal [rules $table $::inv FS $::nand FS] v0_cluster "INVx1 FS | NAND2xp5 FS"
    check_equal [rules $table $::inv S $::nand S] v0_cluster "INVx1 S | NAND2xp5 S"
    check_equal [rules $table $::inv FS $::nand S] {} "INVx1 FS | NAND2xp5 S"
    check_equal [rules $table $::inv S $::nand FS] {} "INVx1 S | NAND2xp5 FS"
    check_equal [rules $table $::nand FS $::inv FS] {} "NAND2xp5 FS | INVx1 FS"
} -broken {
    redirect_case unit.pairs [broken_copy unit.pairs [list "flag\tp0013\tp0027\tv0_cluster\n" ""]]
}

# Masters that share profiles share verdicts
test verdict_shared_profile {
    set table [base]
    check_equal [rules $table $::inv2 N $::nand N] m1_tip "INVx2 N | NAND2xp5 N"
    check_equal [rules $table $::nand N $::inv2 N] m1_tip "NAND2xp5 N | INVx2 N"
} -broken {
    redirect_case unit.pairs [broken_copy unit.pairs [list "INVx2_ASAP7_75t_R\tN\tp0011\tp0012" "INVx2_ASAP7_75t_R\tN\tp0015\tp0016"]]
}

test verdict_unknown_master {
    set table [base]
    check_error {abutfix::table::verdict $table INVx3_ASAP7_75t_R N $::nand N} * "left master not in the table"
    check_error {abutfix::table::verdict $table $::nand N INVx3_ASAP7_75t_R N} * "right master not in the table"
} -broken {
    redirect_case unit.pairs [with_line inv3 "edge\tINVx3_ASAP7_75t_R\tN\tp0011\tp0012"]
}

test verdict_unknown_orient {
    set table [base]
    check_error {abutfix::table::verdict $table $::inv R90 $::nand N} * "left cell as R90"
    check_error {abutfix::table::verdict $table $::inv N $::nand MX} * "right cell as MX"
} -broken {
    stub abutfix::table::verdict {args} {return {}}
}

# Table miss override
test add_flag_one_pair {
    set table [base]
    set own [abutfix::table::add_flag $table $::inv N $::inv N v0_cluster]
    check_equal [rules $own $::inv N $::inv N] v0_cluster "INVx1 N | INVx1 N after add_flag"
    check_equal [rules $own $::inv2 N $::inv N] {} "INVx2 N | INVx1 N shares the profiles but not the override"
    check_equal [rules $own $::inv N $::inv2 N] {} "INVx1 N | INVx2 N shares the profiles but not the override"
    check_equal [rules $own $::inv FN $::inv FN] {} "INVx1 FN | INVx1 FN, other orientations"
    check_equal [rules $table $::inv N $::inv N] {} "the table passed in keeps its verdict"
    check_equal [rules $own $::inv N $::nand N] m1_tip "other verdicts of the copy"
} -broken {
    stub abutfix::table::add_flag {table args} {return $table}
}

test add_flag_adds_rule {
    set table [base]
    set own [abutfix::table::add_flag $table $::inv N $::nand N v0_cluster]
    check_equal [rules $own $::inv N $::nand N] {m1_tip v0_cluster} "INVx1 N | NAND2xp5 N after add_flag"
} -broken {
    stub abutfix::table::add_flag {table args} {return $table}
}

# Table check against the run
set deck_sha fbf97640b24227798f4809e63cd8cd54b9f5eae44595da99a00246ca4bc3bf92

test check_matching_run {
    set table [base]
    abutfix::table::check $table asap7 $::deck_sha 0.054
    abutfix::table::check $table asap7 $::deck_sha 0.0543
} -broken {
    redirect_case unit.pairs [broken_copy unit.pairs [list "site_width_um\t0.054" "site_width_um\t0.048"]]
}

test check_other_kit {
    set table [base]
    check_error {abutfix::table::check $table ihp-sg13g2 $::deck_sha 0.054} *kit* "table checked against ihp-sg13g2"
} -broken {
    redirect_case unit.pairs [broken_copy unit.pairs [list "kit\tasap7" "kit\tihp-sg13g2"]]
}

test check_other_deck {
    set table [base]
    set other [string map {f 0} $::deck_sha]
    check_error {abutfix::table::check $table asap7 $other 0.054} *deck* "table checked against another deck"
} -broken {
    redirect_case unit.pairs [broken_copy unit.pairs [list $::deck_sha [string map {f 0} $::deck_sha]]]
}

test check_other_site {
    set table [base]
    check_error {abutfix::table::check $table asap7 $::deck_sha 0.48} *site* "table checked against a 0.48 um site"
    check_error {abutfix::table::check $table asap7 $::deck_sha 0.0546} *site* "table checked against a 0.0546 um site"
} -broken {
    stub abutfix::table::check {args} {return}
}

# Fill
set fill_masters {{DECAPx1_ASAP7_75t_R 4} {FILLER_ASAP7_75t_R 2} {FILLERxp5_ASAP7_75t_R 1}}
set nor NOR2xp33_ASAP7_75t_R

proc with_fill {} {
    return [abutfix::table::allow_fill [base] $::fill_masters]
}

# Check a fill chain: its widths add up to the gap, it stands in the row's flips,
# and no abutment along it is flagged
proc check_chain {table chain left left_orient right right_orient gap row_orient} {
    set widths [dict create {*}[concat {*}$::fill_masters]]
    set flips [expr {$row_orient eq "N" ? {N FN} : {FS S}}]
    set total 0
    set previous [list $left $left_orient]
    foreach item $chain {
        lassign $item master orient
        if {![dict exists $widths $master]} {
            fail "fill $master is not an allowed fill master"
        }
        if {$orient ni $flips} {
            fail "fill $master stands as $orient in a row of orientation $row_orient"
        }
        incr total [dict get $widths $master]
        if {[lindex $previous 0] ne ""} {
            set flagged [abutfix::table::verdict $table {*}$previous $master $orient]
            if {[llength $flagged]} {
                fail "fill chain {$chain} has [lindex $previous 0] [lindex $previous 1] | $master $orient flagged ($flagged)"
            }
        }
        set previous $item
    }
    if {$right ne ""} {
        set flagged [abutfix::table::verdict $table {*}$previous $right $right_orient]
        if {[llength $flagged]} {
            fail "fill chain {$chain} ends flagged against $right $right_orient ($flagged)"
        }
    }
    check_equal $total $gap "sites filled by {$chain}"
}

test fill_clean_gap {
    set table [with_fill]
    foreach gap {1 2 3 5 7} {
        set chain [abutfix::table::fill $table $::inv N $::nand N $gap N]
        check {[llength $chain] > 0} "fill of $gap sites between INVx1 N and NAND2xp5 N"
        check_chain $table $chain $::inv N $::nand N $gap N
    }
} -broken {
    stub abutfix::table::fill {table lm lo rm ro gap row} {return [lrepeat $gap {FILLERxp5_ASAP7_75t_R N}]}
}

test fill_fewest_cells {
    set table [with_fill]
    set chain [abutfix::table::fill $table $::inv N $::nand N 4 N]
    check_equal [lsort -unique [lmap item $chain {lindex $item 0}]] DECAPx1_ASAP7_75t_R "fill of 4 sites"
    check_equal [llength $chain] 1 "cells in the fill of 4 sites"
    set chain [abutfix::table::fill $table $::inv N $::nand N 2 N]
    check_equal [lmap item $chain {lindex $item 0}] FILLER_ASAP7_75t_R "fill of 2 sites, FILLERxp5 beside FILLERxp5 is flagged"
} -broken {
    stub abutfix::table::fill {table lm lo rm ro gap row} {return [lrepeat [expr {$gap / 2}] {FILLER_ASAP7_75t_R N}]}
}

test fill_fs_row {
    set table [with_fill]
    foreach gap {1 2 3 6} {
        set chain [abutfix::table::fill $table $::inv FS $::nand S $gap FS]
        check {[llength $chain] > 0} "fill of $gap sites between INVx1 FS and NAND2xp5 S"
        check_chain $table $chain $::inv FS $::nand S $gap FS
    }
} -broken {
    stub abutfix::table::fill {table lm lo rm ro gap row} {return [lrepeat $gap {FILLERxp5_ASAP7_75t_R N}]}
}

test fill_none_exists {
    set table [with_fill]
    foreach gap {1 2 3 4 5} {
        check_equal [abutfix::table::fill $table $::nor N $::nand N $gap N] {} "fill of $gap sites right of NOR2xp33 N"
    }
    check_equal [abutfix::table::fill $table $::nor FN $::nand N 1 N] {} "fill of 1 site right of NOR2xp33 FN"
} -broken {
    redirect_case unit.pairs [broken_copy unit.pairs [list "flag\tp0032\tp0902\tv0_cluster\n" ""]]
}

test fill_chooses_master {
    set table [with_fill]
    set chain [abutfix::table::fill $table $::nor FN $::inv N 2 N]
    check_equal [lmap item $chain {lindex $item 0}] FILLER_ASAP7_75t_R "fill of 2 sites right of NOR2xp33 FN"
    set chain [abutfix::table::fill $table $::nor FN $::inv N 3 N]
    check_equal [lindex $chain 0 0] FILLER_ASAP7_75t_R "first fill of 3 sites right of NOR2xp33 FN"
    check_chain $table $chain $::nor FN $::inv N 3 N
} -broken {
    redirect_case unit.pairs [broken_copy unit.pairs [list "flag\tp0034\tp0901\tm1_tip\n" ""]]
}

test fill_row_ends {
    set table [with_fill]
    set chain [abutfix::table::fill $table {} {} $::nand N 3 N]
    check {[llength $chain] > 0} "fill of 3 sites from the row end to NAND2xp5 N"
    check_chain $table $chain {} {} $::nand N 3 N
    set chain [abutfix::table::fill $table $::inv N {} {} 3 N]
    check {[llength $chain] > 0} "fill of 3 sites from INVx1 N to the row end"
    check_chain $table $chain $::inv N {} {} 3 N
    check_equal [abutfix::table::fill $table $::nor N {} {} 2 N] {} "fill from NOR2xp33 N to the row end"
} -broken {
    stub abutfix::table::fill {table lm lo rm ro gap row} {return {}}
}

test fill_zero_gap {
    set table [with_fill]
    check_equal [abutfix::table::fill $table $::inv N $::nand N 0 N] {} "fill of 0 sites"
} -broken {
    stub abutfix::table::fill {args} {return {{FILLERxp5_ASAP7_75t_R N}}}
}

test fill_needs_allow {
    set table [base]
    check_error {abutfix::table::fill $table $::inv N $::nand N 2 N} * "fill before allow_fill"
} -broken {
    stub base {} {return [abutfix::table::allow_fill [abutfix::table::read [case unit.pairs]] $::fill_masters]}
}

test allow_fill_unknown_master {
    set table [base]
    check_error {abutfix::table::allow_fill $table {{DECAPx2_ASAP7_75t_R 6} {FILLER_ASAP7_75t_R 2}}} * "fill master not in the table"
} -broken {
    redirect_case unit.pairs [with_line decap2 [join [lmap orient {N FN FS S} {string cat "edge\tDECAPx2_ASAP7_75t_R\t$orient\tp0909\tp0909"}] \n]]
}

test fill_best_flagged_gap {
    set table [with_fill]
    lassign [abutfix::table::fill_best $table $::nor N $::nand N 2 N] flagged chain rules
    check {$flagged >= 1} "flagged abutments in the best fill right of NOR2xp33 N"
    check {[llength $rules] >= 1} "rules of the best fill right of NOR2xp33 N"
    lassign [abutfix::table::fill_best $table $::inv N $::nand N 3 N] flagged chain rules
    check_equal $flagged 0 "flagged abutments in the best fill between INVx1 N and NAND2xp5 N"
    check_chain $table $chain $::inv N $::nand N 3 N
} -broken {
    stub abutfix::table::fill_best {args} {return {0 {{FILLER_ASAP7_75t_R N}} {}}}
}

harness::finish
