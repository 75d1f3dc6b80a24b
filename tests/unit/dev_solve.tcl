#!/usr/bin/env tclsh
# Window solver checks

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# Load the sources from ABUTFIX_SOURCE when it is set, to run against a planted copy
set sources [file join $root abutfix]
if {[info exists env(ABUTFIX_SOURCE)]} {
    set sources $env(ABUTFIX_SOURCE)
}
foreach file {table.tcl solve.tcl} {
    source [file join $sources $file]
}
set work [file join $root build solver dev_solve]
file mkdir $work

set failures 0
proc check {name condition} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "  pass  $name"
    } else {
        puts "  FAIL  $name"
        incr failures
    }
}

# Write a table from {master left right} in N and {right left} flag pairs
# FN mirrors N, FS keeps N's edges and S keeps FN's.
proc make_table {path masters flags fills} {
    set sha [string repeat ab 32]
    set lines [list "kit\tasap7" "site_width_um\t0.054" "row_height_um\t0.270" "reach_um\t0.162" \
        "deck\t$sha\tdeck.drc" "gds\t$sha\tcells.gds" "lef\t$sha\tcells.lef"]
    foreach {master left right} $masters {
        lappend lines "edge\t$master\tN\t$left\t$right" "edge\t$master\tFS\t$left\t$right"
        lappend lines "edge\t$master\tFN\t$right\t$left" "edge\t$master\tS\t$right\t$left"
    }
    foreach {right left} $flags {
        lappend lines "flag\t$right\t$left\tv0_cluster"
    }
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    abutfix::table::allow_fill [abutfix::table::read $path] $fills
}

proc cell {name master width site {orient N} args} {
    dict create name $name master $master width $width site $site orient $orient fixed 0 penalty 0.0 \
        pins {} denied {} {*}$args
}

proc window {lo hi cells {left {}} {right {}}} {
    dict create row_orient N lo $lo hi $hi left $left right $right site_dbu 54 cells $cells nets {}
}

# Check that a result is a legal row: inside the window, no overlap, fixed cells in place
proc legal {window result} {
    set widths {}
    set fixed {}
    foreach cell [dict get $window cells] {
        dict set widths [dict get $cell name] [dict get $cell width]
        if {[dict get $cell fixed]} {
            dict set fixed [dict get $cell name] [list [dict get $cell site] [dict get $cell orient]]
        }
    }
    set end [dict get $window lo]
    foreach placed [lsort -integer -index 1 [dict get $result cells]] {
        lassign $placed name site orient
        if {$site < $end} {
            return 0
        }
        if {[dict exists $fixed $name] && [dict get $fixed $name] ne [list $site $orient]} {
            return 0
        }
        set end [expr {$site + [dict get $widths $name]}]
    }
    expr {$end <= [dict get $window hi]}
}

proc state_of {result name} {
    foreach placed [dict get $result cells] {
        if {[lindex $placed 0] eq $name} {
            return [lrange $placed 1 2]
        }
    }
    return {}
}

# Library
# INV N | NAND N is flagged, and so is INV's right edge beside FILL1.
# X, Y and Z look alike from both sides, and only the order Y Z X is clean.
# P and Q are flagged against each other in every flip.
set table [make_table $work/lib.pairs {
    INV p0001 p0002
    NAND p0003 p0004
    DFF p0005 p0006
    TAP p0000 p0000
    FILL1 p0007 p0007
    FILL2 p0000 p0000
    X p0011 p0011
    Y p0012 p0012
    Z p0013 p0013
    P p0014 p0014
    Q p0015 p0015
} {
    p0002 p0003
    p0002 p0007
    p0006 p0001
    p0006 p0002
    p0011 p0012
    p0012 p0011
    p0013 p0012
    p0014 p0015
    p0015 p0014
} {{FILL2 2} {FILL1 1}}]
set options {shift_sites 3 swaps 1}

puts "dev_solve: flip in a packed segment"
set packed [window 10 19 [list [cell u1 INV 3 10] [cell u2 NAND 4 13]] {TAP N} {TAP N}]
set packed [dict set packed hi 17]
set result [abutfix::solve::window $table $packed $options]
check "clean" {[dict get $result status] eq "clean"}
check "legal" {[legal $packed $result]}
check "one cell flipped" {[state_of $result u1] eq {10 FN} || [state_of $result u2] eq {13 FN}}
check "no swap needed" {[dict get $result swapped] == 0}

puts "dev_solve: cell and fill match that needs a flip"
# INV N is flagged beside FILL1, and the one-site gap after it takes only FILL1
set gap [window 0 8 [list [cell u1 INV 3 0] [cell u2 NAND 4 4 FN]]]
set result [abutfix::solve::window $table $gap {shift_sites 0 swaps 0}]
check "clean" {[dict get $result status] eq "clean"}
check "INV flipped in place" {[state_of $result u1] eq {0 FN}}
check "gap filled" {[dict get $result fills] eq {{3 FILL1 N}}}

puts "dev_solve: flop flip against a one-site shift"
# DFF N | INV is flagged in both flips of the inverter. Flipping the flop moves
# its pins by up to a micron, while a one-site shift of the inverter moves its
# pins by 54 nm.
set flop [cell f1 DFF 20 0 N pins {{d 100} {clk 300} {q 1000}}]
set inverter [cell u1 INV 3 20 N pins {{a 60} {y 120}}]
set spread [window 0 24 [list $flop $inverter]]
dict set spread nets {d {0 2000} clk {0 2000} q {0 2000} a {0 2000} y {0 2000}}
set result [abutfix::solve::window $table $spread $options]
check "clean" {[dict get $result status] eq "clean"}
check "flop stays" {[state_of $result f1] eq {0 N}}
check "inverter shifted one site" {[lindex [state_of $result u1] 0] == 21}

# Let a flop with central pins flip where the shift would stretch two nets
set flop [cell f1 DFF 20 0 N pins {{d 500} {clk 540} {q 600}}]
set inverter [cell u1 INV 3 20 N pins {{a 60} {y 120}}]
dict set spread cells [list $flop $inverter]
dict set spread hi 25
dict set spread nets {d {0 2000} clk {0 2000} q {0 2000} a {-50000 1140} y {-50000 1200}}
set result [abutfix::solve::window $table $spread $options]
check "wirelength turns it to a flip" {[state_of $result u1] eq {20 N} && [state_of $result f1] eq {0 FN}}

puts "dev_solve: adjacent swap"
set swap [window 0 11 [list [cell a X 3 0] [cell b Y 3 3] [cell c Z 3 6]] {} {TAP N}]
dict set swap hi 9
set result [abutfix::solve::window $table $swap {shift_sites 3 swaps 0}]
check "dirty without swaps" {[dict get $result status] eq "dirty"}
set result [abutfix::solve::window $table $swap {shift_sites 3 swaps 1}]
check "still dirty: only Y Z X is clean and swaps reach Y X Z and X Z Y" {[dict get $result status] eq "dirty"}
set twoswap [window 0 6 [list [cell b Y 3 0] [cell a X 3 3]]]
set result [abutfix::solve::window $table $twoswap {shift_sites 3 swaps 1}]
check "Y X swapped to X Y is dirty too, so swaps keep Y X" {[dict get $result status] eq "dirty"}
set zy [window 0 6 [list [cell c Z 3 0] [cell b Y 3 3]]]
set result [abutfix::solve::window $table $zy {shift_sites 3 swaps 1}]
check "Z Y swapped to Y Z" {[dict get $result status] eq "clean" && [dict get $result swapped] == 1}
check "swap legal" {[legal $zy $result]}
check "Y now first" {[lindex [dict get $result cells] 0 0] eq "b"}

puts "dev_solve: proof beyond the swap limit"
set proof [abutfix::solve::prove $table $swap {evict 0}]
check "a clean order exists" {[dict get $proof clean] == 1}
check "example is Y Z X" {[lmap placed [dict get $proof example cells] {lindex $placed 0}] eq {b c a}}
set reason [abutfix::solve::classify [dict create solve $result prove $proof segment 1]]
check "reason is SEARCH_LIMIT, never NO_LEGAL_MOVE" {[lindex $reason 0] eq "SEARCH_LIMIT"}

puts "dev_solve: segment with no clean arrangement"
set stuck [window 0 6 [list [cell p P 3 0] [cell q Q 3 3]] {TAP N} {TAP N}]
set proof [abutfix::solve::prove $table $stuck {evict 0}]
check "no clean arrangement" {[dict get $proof clean] eq "0" && [dict get $proof size] > 0}
check "NO_LEGAL_MOVE over the whole segment" \
    {[lindex [abutfix::solve::classify [dict create prove $proof segment 1]] 0] eq "NO_LEGAL_MOVE"}
check "SEARCH_LIMIT over part of it" \
    {[lindex [abutfix::solve::classify [dict create prove $proof segment 0]] 0] eq "SEARCH_LIMIT"}
set proof [abutfix::solve::prove $table $stuck {evict 1}]
check "eviction of one cell clears it" {[dict get $proof clean] == 1 && [llength [dict get $proof example evicted]] == 1}
set big [window 0 30 [lmap index {0 1 2 3 4 5 6 7 8 9} {cell c$index [lindex {P Q} [expr {$index % 2}]] 3 [expr {$index * 3}]}]]
set proof [abutfix::solve::prove $table $big {evict 0}]
check "ten packed P and Q cells have no clean order" {[dict get $proof clean] eq "0"}
puts "    proof searched [dict get $proof size] states"
set proof [abutfix::solve::prove $table $big {evict 0 limit 5}]
check "search limit gives unknown" {[dict get $proof clean] eq "unknown"}
check "unknown is SEARCH_LIMIT" \
    {[lindex [abutfix::solve::classify [dict create prove $proof segment 1]] 0] eq "SEARCH_LIMIT"}

puts "dev_solve: pin access and rejected states"
set cells [list [cell u1 INV 3 10 N denied {{10 FN}}] [cell u2 NAND 4 13 N fixed 1]]
set denied [window 10 17 $cells {TAP N} {TAP N}]
set result [abutfix::solve::window $table $denied $options]
check "the only clean state is denied" {[dict get $result status] ne "clean" && [dict get $result access_limited] == 1}
check "reason is ROUTE" {[lindex [abutfix::solve::classify [dict create solve $result]] 0] eq "ROUTE"}
set first [abutfix::solve::window $table $packed $options]
set moved {}
foreach placed [dict get $first cells] {
    foreach cell [dict get $packed cells] {
        if {[dict get $cell name] eq [lindex $placed 0]
                && [list [dict get $cell site] [dict get $cell orient]] ne [lrange $placed 1 2]} {
            lappend moved $placed
        }
    }
}
set second [abutfix::solve::window $table $packed [dict merge $options [list exclude $moved]]]
check "first solution moved one cell" {[llength $moved] == 1}
check "next-best is clean and avoids the rejected state" \
    {[dict get $second status] eq "clean" && [lsearch -exact [dict get $second cells] [lindex $moved 0]] < 0}
check "next-best costs no less" {[dict get $second cost] >= [dict get $first cost]}

puts "dev_solve: reason codes"
foreach {history expected} {
    {fixed_pair 1} FIXED_PAIR
    {found_round 3 rounds 3} ROUND_LIMIT
    {table_miss 1 prove {clean 0 size 4 evict 1} segment 1} TABLE_MISS
    {timing_rejects 2} TIMING
    {timing_rejects 1 route_rejects 2} ROUTE
    {} SEARCH_LIMIT
} {
    check "$expected from {$history}" {[lindex [abutfix::solve::classify $history] 0] eq $expected}
}

if {$failures} {
    puts "dev_solve: $failures FAILED"
    exit 1
}
puts "dev_solve: all passed"
