# Pair table characterization tests

source [file join [file dirname [info script]] harness.tcl]

set suffix _ASAP7_75t_R
set masters [lmap name {AOI21xp5 FILLERxp5 INVx1 NAND2x1 NOR2x1 TAPCELL} {string cat $name $suffix}]
set library_lef [file join $env(FLOW_HOME) platforms asap7 lef asap7sc7p5t_28_R_1x_220121a.lef]
set library_gds [file join $env(FLOW_HOME) platforms asap7 gds asap7sc7p5t_28_R_220121a.gds]
set frozen_deck c607621549da034b7fdabd60e9cf38cb6c57c3bd85df94c2882526ecb7dd385c
set row_flips {N {N FN} FS {FS S}}
set mirrored {N FS FN S}

# Paths in the configuration count from the repository
cd [repo]

proc sha256 {path} {
    return [lindex [exec sha256sum $path] 0]
}

proc config_value {key} {
    foreach line [split [read_file [case characterize/subset.cfg]] \n] {
        if {[lindex $line 0] eq $key} {
            return [repo [lindex $line 1]]
        }
    }
    fail "tests/cases/characterize/subset.cfg has no $key line"
}

proc layouts {args} {
    if {![info exists ::env(PYTHON_EXE)]} {
        fail "PYTHON_EXE is not set, so no layout can be built"
    }
    if {[catch {exec $::env(PYTHON_EXE) [case characterize/layouts.py] {*}$args 2>@1} message]} {
        fail "layouts.py $args: $message"
    }
}

# Cut the library down to a few masters
proc subset_lef {path masters} {
    set kept {}
    set found {}
    set macro ""
    foreach line [split [read_file $::library_lef] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro] && $macro in $masters} {
            lappend found $macro
        }
        if {$macro eq "" ? ![string match "END LIBRARY*" $line] : $macro in $masters} {
            lappend kept $line
        }
        if {$macro ne "" && [regexp {^END\s+(\S+)\s*$} $line -> name] && $name eq $macro} {
            set macro ""
        }
    }
    if {[llength $found] != [llength $masters]} {
        fail "library LEF holds only {$found} of {$masters}"
    }
    lappend kept "END LIBRARY"
    return [write_file $path "[join $kept \n]\n"]
}

proc subset_gds {path masters} {
    file mkdir [file dirname $path]
    layouts subset $::library_gds $path {*}$masters
    return $path
}

proc prepare_subset {} {
    if {![info exists ::subset_ready]} {
        progress "cutting [llength $::masters] masters from the R library"
        subset_lef [config_value lef] $::masters
        subset_gds [config_value cell_gds] $::masters
        set ::subset_ready 1
    }
}

# Run characterize into a fresh folder, and return its status, output folder and log
proc characterize {name config} {
    set parent [scratch $name]
    file delete -force $parent
    file mkdir $parent
    set out [file join $parent out]
    set log [scratch $name.log]
    progress "$name: bin/abutfix characterize -config [file tail $config]"
    set start [clock seconds]
    set status 0
    if {[catch {exec [repo bin abutfix] characterize -config $config -out $out -threads 3 >& $log} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            fail "bin/abutfix did not run: $message"
        }
        set status [lindex $code 2]
    }
    progress "$name: exit status $status after [expr {[clock seconds] - $start}] s, log in $log"
    return [dict create status $status parent $parent out $out log $log]
}

# Characterize the subset once for every test of this file
proc characterized {} {
    if {[info exists ::characterize_failure]} {
        fail $::characterize_failure
    }
    if {![info exists ::characterized_table]} {
        set ::characterize_failure "characterization of the subset did not finish"
        prepare_subset
        set run [characterize run [case characterize/subset.cfg]]
        if {[dict get $run status] != 0} {
            set tail [lrange [split [string trim [read_file [dict get $run log]]] \n] end-3 end]
            set ::characterize_failure "characterize exited with [dict get $run status]: [join $tail { / }]"
            fail $::characterize_failure
        }
        set tables [glob -nocomplain -directory [dict get $run out] *.pairs]
        if {[llength $tables] != 1} {
            set ::characterize_failure "characterize wrote [llength $tables] pair tables into [dict get $run out]"
            fail $::characterize_failure
        }
        unset ::characterize_failure
        set ::characterized_table [lindex $tables 0]
    }
    return $::characterized_table
}

proc table_path {} {
    return [characterized]
}

# Read a pair table into header, edges and flags
proc read_table {path} {
    set header [dict create]
    set files {gds {} lef {}}
    set edges [dict create]
    set flags [dict create]
    set comments {}
    set number 0
    foreach line [split [read_file $path] \n] {
        incr number
        if {$line eq ""} {
            continue
        }
        if {[string index $line 0] eq "#"} {
            lappend comments $line
            continue
        }
        set fields [split $line \t]
        set kind [lindex $fields 0]
        switch -- $kind {
            kit - site_width_um - row_height_um - reach_um {
                if {[llength $fields] != 2 || [dict exists $header $kind]} {
                    fail "$path line $number: bad header line {$line}"
                }
                if {[dict size $edges] || [dict size $flags]} {
                    fail "$path line $number: header line after the edge or flag lines"
                }
                dict set header $kind [lindex $fields 1]
            }
            deck - gds - lef {
                if {[llength $fields] != 3 || ![regexp {^[0-9a-f]{64}$} [lindex $fields 1]]} {
                    fail "$path line $number: bad $kind line {$line}"
                }
                if {[dict size $edges] || [dict size $flags]} {
                    fail "$path line $number: header line after the edge or flag lines"
                }
                if {$kind eq "deck"} {
                    if {[dict exists $header deck]} {
                        fail "$path line $number: a second deck line"
                    }
                    dict set header deck [lrange $fields 1 2]
                } else {
                    dict lappend files $kind [lrange $fields 1 2]
                }
            }
            edge {
                lassign $fields - master orient left right
                if {[llength $fields] != 5 || $orient ni {N FN FS S}
                    || ![regexp {^p[0-9]{4}$} $left] || ![regexp {^p[0-9]{4}$} $right]} {
                    fail "$path line $number: bad edge line {$line}"
                }
                if {[dict exists $edges $master $orient]} {
                    fail "$path line $number: a second edge line for $master $orient"
                }
                dict set edges $master $orient [list $left $right]
            }
            flag {
                lassign $fields - right left rules
                if {[llength $fields] != 4 || ![regexp {^p[0-9]{4}$} $left] || ![regexp {^p[0-9]{4}$} $right]
                    || ![regexp {^[a-z0-9_]+(,[a-z0-9_]+)*$} $rules]} {
                    fail "$path line $number: bad flag line {$line}"
                }
                if {[dict exists $flags "$right $left"]} {
                    fail "$path line $number: a second flag line for $right $left"
                }
                dict set flags "$right $left" [lsort [split $rules ,]]
            }
            default {
                fail "$path line $number: line does not parse {$line}"
            }
        }
    }
    return [dict create comments $comments header $header files $files edges $edges flags $flags]
}

proc table {} {
    return [read_table [table_path]]
}

proc profile {table master orient side} {
    if {![dict exists $table edges $master $orient]} {
        fail "the table has no edge line for $master $orient"
    }
    return [lindex [dict get $table edges $master $orient] [expr {$side eq "right"}]]
}

# Rules that the table gives an abutment, by the right profile of the left cell and the left profile of the right one
proc verdict {table left left_orient right right_orient} {
    set key "[profile $table $left $left_orient right] [profile $table $right $right_orient left]"
    if {[dict exists $table flags $key]} {
        return [dict get $table flags $key]
    }
    return {}
}

# Run the deck on pairs placed each in a row of its own, and return the rules at each pair's boundary
proc deck_verdicts {name specs} {
    prepare_subset
    set gds [scratch $name.gds]
    set boundaries [scratch $name.boundaries.tsv]
    set markers [scratch $name.markers.tsv]
    file delete $markers
    layouts pairs [config_value cell_gds] $name $gds $boundaries {*}$specs
    set log [scratch $name.deck.log]
    if {[catch {exec [repo deck run_deck.sh] $gds $name $markers >& $log} message]} {
        fail "run_deck.sh on $name failed, see $log: $message"
    }

    # read the boundaries
    set rows {}
    set verdicts [dict create]
    foreach line [lrange [split [string trim [read_file $boundaries]] \n] 1 end] {
        lassign [split $line \t] row left left_orient right right_orient x y1 y2
        set spec [join [list $row $left $left_orient $right $right_orient] ,]
        lappend rows [list $spec $x $y1 $y2]
        dict set verdicts $spec {}
    }
    if {[llength $rows] != [llength $specs]} {
        fail "$boundaries lists [llength $rows] boundaries for [llength $specs] pairs"
    }

    # read the marker list
    set lines [split [string trim [read_file $markers]] \n]
    check_equal [lindex $lines 0] "# abutfix deck markers" "first line of $markers"
    check_equal [lindex $lines 1] "# deck [sha256 [repo deck asap7_abutment.drc]]" "deck line of $markers"
    set body [lsearch -all -inline -not $lines "#*"]
    check_equal [lindex $body 0] "rule\tx1_um\ty1_um\tx2_um\ty2_um" "column line of $markers"

    # map each marker to the nearest boundary inside its box, in the row that holds its centre
    foreach line [lrange $body 1 end] {
        lassign [split $line \t] rule x1 y1 x2 y2
        set centre_x [expr {($x1 + $x2) / 2.0}]
        set centre_y [expr {($y1 + $y2) / 2.0}]
        set best ""
        foreach entry $rows {
            lassign $entry spec x row_bottom row_top
            if {$centre_y >= $row_bottom && $centre_y < $row_top && $x >= $x1 - 1e-6 && $x <= $x2 + 1e-6} {
                set distance [expr {abs($x - $centre_x)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $spec $distance]
                }
            }
        }
        if {$best eq ""} {
            fail "$name: marker {$line} lies on no boundary"
        }
        set spec [lindex $best 0]
        dict set verdicts $spec [lsort -unique [concat [dict get $verdicts $spec] $rule]]
    }
    progress "$name: the deck put [expr {[llength $body] - 1}] markers on [llength $rows] boundaries"
    return $verdicts
}

proc spec {row left left_orient right right_orient} {
    return [join [list $row $left $left_orient $right $right_orient] ,]
}

# Compare the table with the deck on each pair, and return the differences
proc differences {table verdicts} {
    set found {}
    dict for {spec rules} $verdicts {
        lassign [split $spec ,] row left left_orient right right_orient
        set expected [verdict $table $left $left_orient $right $right_orient]
        if {$expected ne $rules} {
            lappend found "$row row $left $left_orient | $right $right_orient: deck {$rules}, table {$expected}"
        }
    }
    return $found
}

# Broken tables, each a copy of the characterized one
proc altered_table {name pattern replacement} {
    set text [read_file [characterized]]
    set changed [regsub -all -line $pattern $text $replacement]
    if {$changed eq $text} {
        fail "altered_table $name changed nothing"
    }
    return [write_file [scratch broken_$name.pairs] $changed]
}

proc without_flags_from {master orient} {
    set right [profile [read_table [characterized]] $master $orient right]
    return [altered_table no_flags_$right "^flag\t$right\t\[^\n\]*\n" ""]
}

proc with_flag {left left_orient right right_orient} {
    set table [read_table [characterized]]
    set line "flag\t[profile $table $left $left_orient right]\t[profile $table $right $right_orient left]\tm1_tip"
    return [write_file [scratch broken_extra_flag.pairs] "[read_file [characterized]]$line\n"]
}

# Header
test header {
    set table [table]
    check_equal [lrange [dict get $table comments] 0 1] [list "# abutfix pair table" \
        "# generated by bin/abutfix characterize from the library GDS and LEF and the deck; do not edit"] \
        "comment lines"
    set header [dict get $table header]
    foreach {key value} {kit asap7 site_width_um 0.054 row_height_um 0.270 reach_um 0.136} {
        check {[dict exists $header $key]} "header line $key is present"
        check_equal [dict get $header $key] $value "header $key"
    }
    set deck [repo deck asap7_abutment.drc]
    check_equal [dict get $header deck] [list [sha256 $deck] asap7_abutment.drc] "deck line"
    check_equal [sha256 $deck] $::frozen_deck "SHA-256 of the frozen deck"
    foreach key {gds lef} {
        set path [config_value [dict get {gds cell_gds lef lef} $key]]
        check_equal [dict get $table files $key] [list [list [sha256 $path] [file tail $path]]] "$key lines"
    }
    progress "header names deck [string range $::frozen_deck 0 11] and the subset's GDS and LEF"
} -broken {
    stub table_path {} {
        return [altered_table other_deck {^deck\t[0-9a-f]+} "deck\t[string repeat 0 64]"]
    }
}

# Edge lines
test edge_lines {
    set table [table]
    check_equal [lsort [dict keys [dict get $table edges]]] [lsort $::masters] "masters on edge lines"
    foreach master $::masters {
        check_equal [lsort [dict keys [dict get $table edges $master]]] {FN FS N S} "orientations of $master"

        # flipping a cell swaps its left and right edges
        foreach {orient flipped} {N FN FS S} {
            check_equal [lreverse [dict get $table edges $master $orient]] [dict get $table edges $master $flipped] \
                "profiles of $master $flipped against $orient"
        }
    }
    foreach orient {N FN FS S} {
        check_equal [dict get $table edges FILLERxp5$::suffix $orient] {p0000 p0000} \
            "profiles of FILLERxp5 $orient, which has no shapes besides its rails"
    }
    progress "[llength $::masters] masters, each with N, FN, FS and S"
} -broken {
    stub table_path {} {
        return [altered_table no_s_edge "^edge\tNOR2x1$::suffix\tS\t\[^\n\]*\n" ""]
    }
}

# Flag lines
test flag_lines {
    set table [table]
    set rights {}
    set lefts {}
    dict for {master orients} [dict get $table edges] {
        dict for {orient profiles} $orients {
            lappend lefts [lindex $profiles 0]
            lappend rights [lindex $profiles 1]
        }
    }
    dict for {key rules} [dict get $table flags] {
        lassign $key right left
        check {$right in $rights} "flag $key: $right is a right profile"
        check {$left in $lefts} "flag $key: $left is a left profile"
        foreach rule $rules {
            check {$rule in {m1_tip v0_cluster}} "flag $key: $rule is a rule of the deck"
        }
    }
    progress "[dict size [dict get $table flags]] flag lines name known profiles and rules"
} -broken {
    stub table_path {} {
        return [write_file [scratch broken_unknown_profile.pairs] "[read_file [characterized]]flag\tp9999\tp0000\tm1_tip\n"]
    }
}

# Deck and table on single pairs
test bad_pair {
    set nand NAND2x1$::suffix
    set verdicts [deck_verdicts bad_pair [list [spec N $nand N $nand N] [spec FS $nand FS $nand FS]]]
    foreach {row orient} {N N FS FS} {
        check_equal [dict get $verdicts [spec $row $nand $orient $nand $orient]] m1_tip \
            "deck on NAND2x1 $orient beside NAND2x1 $orient"
        check_equal [verdict [table] $nand $orient $nand $orient] m1_tip \
            "table on NAND2x1 $orient beside NAND2x1 $orient"
    }
    progress "deck and table flag NAND2x1 beside NAND2x1 with m1_tip in N and FS rows"
} -broken {
    stub table_path {} {
        return [without_flags_from NAND2x1$::suffix N]
    }
}

test inverter_pair {
    set inv INVx1$::suffix
    set specs {}
    dict for {row flips} $::row_flips {
        foreach left $flips {
            foreach right $flips {
                lappend specs [spec $row $inv $left $inv $right]
            }
        }
    }
    set verdicts [deck_verdicts inverter_pair $specs]
    dict for {spec rules} $verdicts {
        check_equal $rules {} "deck on $spec"
    }
    set found [differences [table] $verdicts]
    check {[llength $found] == 0} "table on INVx1 beside INVx1: [join $found {; }]"
    progress "deck and table find INVx1 beside INVx1 clean in [llength $specs] flips"
} -broken {
    stub table_path {} {
        return [with_flag INVx1$::suffix N INVx1$::suffix N]
    }
}

# Deck and table on every pair of the subset
test every_pair {
    set specs {}
    dict for {row flips} $::row_flips {
        foreach left $::masters {
            foreach right $::masters {
                foreach left_orient $flips {
                    foreach right_orient $flips {
                        lappend specs [spec $row $left $left_orient $right $right_orient]
                    }
                }
            }
        }
    }
    set verdicts [deck_verdicts every_pair $specs]
    set flagged [llength [lsearch -all -exact -not [dict values $verdicts] {}]]
    check {$flagged > 0} "the deck flags some pair of the subset"
    set found [differences [table] $verdicts]
    check {[llength $found] == 0} "[llength $found] of [llength $specs] pairs differ: [join [lrange $found 0 4] {; }]"
    progress "table and deck agree on all [llength $specs] ordered pairs, $flagged flagged"
} -broken {
    stub table_path {} {
        return [without_flags_from NOR2x1$::suffix N]
    }
}

# N and FS rows
test row_orientations {
    set table [table]
    set differ {}
    set flagged 0
    foreach left $::masters {
        foreach right $::masters {
            foreach left_orient {N FN} {
                foreach right_orient {N FN} {
                    set in_n [verdict $table $left $left_orient $right $right_orient]
                    set in_fs [verdict $table $left [dict get $::mirrored $left_orient] \
                                   $right [dict get $::mirrored $right_orient]]
                    if {$in_n ne $in_fs} {
                        lappend differ "$left $left_orient | $right $right_orient: N row {$in_n}, FS row {$in_fs}"
                    }
                    incr flagged [expr {$in_n ne ""}]
                }
            }
        }
    }
    check {[llength $differ] == 0} "[llength $differ] verdicts differ between N and FS rows: [join [lrange $differ 0 4] {; }]"
    progress "N and FS rows agree on [expr {[llength $::masters] ** 2 * 4}] pairs, $flagged flagged"
} -broken {
    stub table_path {} {
        return [without_flags_from NOR2x1$::suffix FS]
    }
}

# Bad library
proc refused {name config object} {
    set run [characterize $name $config]
    check_equal [dict get $run status] 2 "exit status of $name"
    set errors [lsearch -all -inline [split [read_file [dict get $run log]] \n] "abutfix: error:*"]
    check {[llength $errors] > 0} "$name prints a line starting with 'abutfix: error:'"
    check {[string first $object [lindex $errors 0]] >= 0} "$name: error line names $object: [lindex $errors 0]"
    progress "$name: [lindex $errors 0]"
    set left [glob -nocomplain -directory [dict get $run parent] *]
    check {[llength $left] == 0} "$name writes nothing, found: $left"
    set table [repo [lindex [lsearch -inline [split [read_file $config] \n] "table *"] 1]]
    check {![file exists $table]} "$name writes no table at $table"
}

proc config_with {name mapping} {
    set text [read_file [case characterize/subset.cfg]]
    set changed [string map $mapping $text]
    if {$changed eq $text} {
        fail "config_with $name: nothing changed"
    }
    return [write_file [scratch $name.cfg] $changed]
}

proc missing_gds_config {} {
    return [config_with missing_gds {
        build/tests/characterize/subset.gds build/tests/characterize/no_such.gds
        build/tests/characterize/subset.pairs build/tests/characterize/missing_gds.pairs
    }]
}

test missing_gds {
    prepare_subset
    file delete [scratch no_such.gds] [scratch missing_gds.pairs]
    refused missing_gds [missing_gds_config] no_such.gds
} -broken {
    stub missing_gds_config {} {
        return [config_with missing_gds {
            build/tests/characterize/subset.pairs build/tests/characterize/missing_gds.pairs
        }]
    }
}

proc gds_without {master} {
    return [subset_gds [scratch short.gds] [lsearch -all -inline -not $::masters $master]]
}

test gds_without_master {
    prepare_subset
    set nand NAND2x1$::suffix
    gds_without $nand
    file delete [scratch short.pairs]
    set config [config_with short_gds {
        build/tests/characterize/subset.gds build/tests/characterize/short.gds
        build/tests/characterize/subset.pairs build/tests/characterize/short.pairs
    }]
    refused gds_without_master $config $nand
} -broken {
    stub gds_without {master} {
        return [subset_gds [scratch short.gds] $::masters]
    }
}

harness::finish
