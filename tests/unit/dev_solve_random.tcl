#!/usr/bin/env tclsh
# Window solver against brute force, and its speed

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# Load the sources from ABUTFIX_SOURCE when it is set, to run against a planted copy
set sources [file join $root abutfix]
if {[info exists env(ABUTFIX_SOURCE)]} {
    set sources $env(ABUTFIX_SOURCE)
}
foreach file {table.tcl solve.tcl} {
    source [file join $sources $file]
}
set work [file join $root build solver dev_solve_random]
file mkdir $work
expr {srand(7)}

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

proc pick {list} {
    lindex $list [expr {int(rand() * [llength $list])}]
}

# Make a random library
# Each master gets a left and a right profile from a small pool, and about a
# fifth of the profile pairs are flagged, fill included.
proc make_library {path masters profiles share} {
    set sha [string repeat ab 32]
    set lines [list "kit\tasap7" "site_width_um\t0.054" "row_height_um\t0.270" "reach_um\t0.162" \
        "deck\t$sha\tdeck.drc" "gds\t$sha\tcells.gds" "lef\t$sha\tcells.lef"]
    set pool {}
    for {set index 1} {$index <= $profiles} {incr index} {
        lappend pool [format p%04d $index]
    }
    set widths {}
    foreach master [concat $masters FILL1 FILL2 FILL4] {
        set left [pick $pool]
        set right [pick $pool]
        lappend lines "edge\t$master\tN\t$left\t$right" "edge\t$master\tFS\t$left\t$right"
        lappend lines "edge\t$master\tFN\t$right\t$left" "edge\t$master\tS\t$right\t$left"
    }
    foreach right $pool {
        foreach left $pool {
            if {rand() < $share} {
                lappend lines "flag\t$right\t$left\tv0_cluster"
            }
        }
    }
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    abutfix::table::allow_fill [abutfix::table::read $path] {{FILL4 4} {FILL2 2} {FILL1 1}}
}

set masters {}
set width_of {}
for {set index 0} {$index < 40} {incr index} {
    set master C$index
    lappend masters $master
    dict set width_of $master [pick {2 3 3 4 4 5 6 8 12 20}]
}

# Make a random window of cells with small gaps and a few pins each
proc make_window {count gaps {fixed_share 0.1}} {
    global masters width_of
    set site 0
    set cells {}
    set nets {}
    for {set index 0} {$index < $count} {incr index} {
        incr site [pick $gaps]
        set master [pick $masters]
        set width [dict get $width_of $master]
        set pins {}
        for {set pin 0} {$pin < 3} {incr pin} {
            set net n[expr {int(rand() * 4 * $count)}]
            lappend pins [list $net [expr {int(rand() * $width * 54)}]]
            if {![dict exists $nets $net] && rand() < 0.8} {
                set low [expr {int(rand() * 3000) - 1000}]
                dict set nets $net [list $low [expr {$low + int(rand() * 2000)}]]
            }
        }
        lappend cells [dict create name u$index master $master width $width site $site \
            orient [pick {N FN}] fixed [expr {rand() < $fixed_share}] penalty [expr {rand() < 0.3 ? rand() * 4 : 0.0}] \
            pins $pins denied {}]
        incr site $width
    }
    incr site [pick $gaps]
    dict create row_orient N lo 0 hi $site site_dbu 54 x0_dbu 0 \
        left [list [pick $masters] [pick {N FN}]] right [list [pick $masters] [pick {N FN}]] \
        cells $cells nets $nets
}

# Brute force over every state of every cell, in one order
# The order is a list of cell indices in which some neighbours may be swapped.
proc brute_window {table window shift {order {}}} {
    set setup [abutfix::solve::Setup $table $window [dict create shift_sites $shift]]
    set lo [dict get $window lo]
    set hi [dict get $window hi]
    set all [dict get $window cells]
    if {$order eq ""} {
        set order [lsearch -all [lrepeat [llength $all] x] x]
    }
    set cells {}
    set spaces {{}}
    set slot 0
    foreach index $order {
        set cell [lindex $all $index]
        lappend cells $cell
        set states {}
        if {[dict get $cell fixed]} {
            lappend states [list [dict get $cell site] [dict get $cell orient] 0.0]
        } else {
            # Centre a swapped cell where the swap puts it
            set own [lindex $all $slot]
            if {$index == $slot} {
                set start [dict get $cell site]
            } elseif {$index == $slot + 1} {
                set start [dict get $own site]
            } else {
                set start [expr {[dict get $own site] + [dict get $own width] - [dict get $cell width]}]
            }
            for {set site [expr {max($lo, $start - $shift)}]} \
                    {$site <= min($hi - [dict get $cell width], $start + $shift)} {incr site} {
                foreach orient {N FN} {
                    if {[lsearch -exact [dict get $cell denied] [list $site $orient]] < 0} {
                        lappend states [list $site $orient [abutfix::solve::NodeCost $setup $index $site $orient]]
                    }
                }
            }
        }
        set grown {}
        foreach partial $spaces {
            foreach state $states {
                lappend grown [concat $partial [list $state]]
            }
        }
        set spaces $grown
        incr slot
    }
    set best ""
    foreach choice $spaces {
        set cost 0.0
        lassign [dict get $window left] previous previous_orient
        set end $lo
        set legal 1
        foreach cell $cells state $choice {
            lassign $state site orient node
            if {$site < $end} {
                set legal 0
                break
            }
            set flags [lindex [abutfix::table::fill_best $table $previous $previous_orient \
                [dict get $cell master] $orient [expr {$site - $end}] N] 0]
            set cost [expr {$cost + $node + 1e6 * $flags}]
            set previous [dict get $cell master]
            set previous_orient $orient
            set end [expr {$site + [dict get $cell width]}]
        }
        if {!$legal} {
            continue
        }
        lassign [dict get $window right] next next_orient
        set flags [lindex [abutfix::table::fill_best $table $previous $previous_orient $next $next_orient \
            [expr {$hi - $end}] N] 0]
        set cost [expr {$cost + 1e6 * $flags}]
        if {$best eq "" || $cost < $best} {
            set best $cost
        }
    }
    return $best
}

# Brute force over every order, flip and placement, without eviction
proc permutations {list} {
    if {[llength $list] <= 1} {
        return [list $list]
    }
    set result {}
    foreach item $list {
        set index [lsearch -exact $list $item]
        foreach rest [permutations [lreplace $list $index $index]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

proc brute_clean {table window} {
    set lo [dict get $window lo]
    set hi [dict get $window hi]
    set cells [dict get $window cells]
    set count [llength $cells]
    foreach order [permutations [lsearch -all [lrepeat $count x] x]] {
        for {set flips 0} {$flips < (1 << $count)} {incr flips} {
            if {[Arrange $table $window $order $flips 0 $lo [dict get $window left]]} {
                return 1
            }
        }
    }
    return 0
}

proc Arrange {table window order flips position x previous} {
    set hi [dict get $window hi]
    lassign $previous master orient
    if {$position == [llength $order]} {
        lassign [dict get $window right] next next_orient
        return [expr {[lindex [abutfix::table::fill_best $table $master $orient $next $next_orient \
            [expr {$hi - $x}] N] 0] == 0}]
    }
    set cell [lindex [dict get $window cells] [lindex $order $position]]
    set width [dict get $cell width]
    set next_orient [expr {($flips >> $position) & 1 ? "FN" : "N"}]
    set first $x
    set last [expr {$hi - $width}]
    if {[dict get $cell fixed]} {
        # Keep a fixed cell where it stands
        if {$next_orient ne [dict get $cell orient]} {
            return 0
        }
        set first [dict get $cell site]
        set last [expr {$first >= $x ? $first : -1}]
    }
    for {set site $first} {$site <= $last} {incr site} {
        if {[lindex [abutfix::table::fill_best $table $master $orient [dict get $cell master] $next_orient \
                [expr {$site - $x}] N] 0] == 0
                && [Arrange $table $window $order $flips [expr {$position + 1}] [expr {$site + $width}] \
                    [list [dict get $cell master] $next_orient]]} {
            return 1
        }
    }
    return 0
}

set table [make_library $work/random.pairs $masters 10 0.2]

# Fewest flags, then fewest cells, over every chain of fill
proc brute_fill {table left left_orient right right_orient gap} {
    set best ""
    set chains {{}}
    set items {}
    foreach fill [dict get $table fills] {
        foreach orient {N FN} {
            lappend items [list [lindex $fill 0] $orient [lindex $fill 1]]
        }
    }
    while {[llength $chains]} {
        set longer {}
        foreach chain $chains {
            set used 0
            foreach item $chain {
                incr used [lindex $item 2]
            }
            if {$used == $gap} {
                set flags 0
                set previous [list $left $left_orient]
                foreach item [concat $chain [list [list $right $right_orient]]] {
                    if {[lindex $previous 0] ne "" && [lindex $item 0] ne ""
                            && [llength [abutfix::table::verdict $table {*}[lrange $previous 0 1] {*}[lrange $item 0 1]]]} {
                        incr flags
                    }
                    set previous $item
                }
                set cost [expr {$flags * 1000 + [llength $chain]}]
                if {$best eq "" || $cost < $best} {
                    set best $cost
                }
            } elseif {$used < $gap} {
                foreach item $items {
                    lappend longer [concat $chain [list $item]]
                }
            }
        }
        set chains $longer
    }
    return $best
}

puts "dev_solve_random: fill against brute force (gaps of 1 to 6 sites)"
set mismatches 0
for {set trial 0} {$trial < 60} {incr trial} {
    set left [pick [concat $masters {{}}]]
    set left_orient [expr {$left eq "" ? "" : [pick {N FN}]}]
    set right [pick $masters]
    set right_orient [pick {N FN}]
    set gap [expr {1 + int(rand() * 6)}]
    lassign [abutfix::table::fill_best $table $left $left_orient $right $right_orient $gap N] flags chain
    set expected [brute_fill $table $left $left_orient $right $right_orient $gap]
    if {$flags * 1000 + [llength $chain] != $expected} {
        incr mismatches
        puts "    trial $trial: $left $left_orient | $gap | $right $right_orient: fill $flags [llength $chain], brute force $expected"
    }
}
check "fill equals brute force in 60 gaps" {$mismatches == 0}

puts "dev_solve_random: window solve against brute force (4 cells, shift 2)"
set mismatches 0
set dirty 0
for {set trial 0} {$trial < 60} {incr trial} {
    set window [make_window 4 {0 0 1 2}]
    set result [abutfix::solve::window $table $window {shift_sites 2 swaps 0}]
    set expected [brute_window $table $window 2]
    if {$expected eq "" ? [dict get $result status] ne "none" : abs([dict get $result cost] - $expected) > 1e-6} {
        incr mismatches
        puts "    trial $trial: solver [dict get $result cost], brute force $expected"
    }
    if {[dict get $result status] ne "clean"} {
        incr dirty
    }
}
puts "    $dirty of 60 windows are left dirty"
check "solver cost equals brute force in 60 windows" {$mismatches == 0}

puts "dev_solve_random: swap search against brute force (4 cells, shift 1)"
set mismatches 0
for {set trial 0} {$trial < 40} {incr trial} {
    set window [make_window 4 {0 0 1}]
    set setup [abutfix::solve::Setup $table $window {shift_sites 1 swaps 1}]
    set result [abutfix::solve::Search $table $setup 1 0]
    set fixed [lmap cell [dict get $window cells] {dict get $cell fixed}]
    set expected ""
    foreach order {{0 1 2 3} {1 0 2 3} {0 2 1 3} {0 1 3 2} {1 0 3 2}} {
        set allowed 1
        foreach index $order slot {0 1 2 3} {
            if {$index != $slot && ([lindex $fixed $index] || [lindex $fixed $slot])} {
                set allowed 0
            }
        }
        if {$allowed} {
            set cost [brute_window $table $window 1 $order]
            if {$cost ne "" && ($expected eq "" || $cost < $expected)} {
                set expected $cost
            }
        }
    }
    if {$expected eq "" ? [dict get $result status] ne "none" : abs([dict get $result cost] - $expected) > 1e-6} {
        incr mismatches
        puts "    trial $trial: solver [dict get $result cost], brute force $expected"
    }
}
check "swap search cost equals brute force in 40 windows" {$mismatches == 0}

puts "dev_solve_random: proof against brute force (3 or 4 cells, some fixed, dense flags)"
set dense [make_library $work/dense.pairs $masters 6 0.6]
set mismatches 0
set counts {0 0}
for {set trial 0} {$trial < 80} {incr trial} {
    set window [make_window [expr {3 + $trial % 2}] {0 0 0 1} 0.25]
    set proof [abutfix::solve::prove $dense $window {evict 0}]
    set expected [brute_clean $dense $window]
    dict incr counts $expected
    if {[dict get $proof clean] ne $expected} {
        incr mismatches
        puts "    trial $trial: proof [dict get $proof clean], brute force $expected"
    }
}
puts "    brute force: [dict get $counts 1] clean, [dict get $counts 0] with no clean arrangement"
check "both verdicts occur" {[dict get $counts 0] > 0 && [dict get $counts 1] > 0}
check "proof equals brute force in 80 windows" {$mismatches == 0}

puts "dev_solve_random: proof with eviction against brute force over every subset"
set mismatches 0
set counts {0 0}
for {set trial 0} {$trial < 40} {incr trial} {
    set window [make_window 3 {0 0 1} 0.25]
    set proof [abutfix::solve::prove $dense $window {evict 1}]
    set cells [dict get $window cells]
    set expected 0
    for {set mask 0} {$mask < (1 << [llength $cells]) && !$expected} {incr mask} {
        set kept {}
        set index 0
        foreach cell $cells {
            if {[dict get $cell fixed] || (($mask >> $index) & 1)} {
                lappend kept $cell
            }
            incr index
        }
        set expected [brute_clean $dense [dict replace $window cells $kept]]
    }
    dict incr counts $expected
    if {[dict get $proof clean] ne $expected} {
        incr mismatches
        puts "    trial $trial: proof [dict get $proof clean], brute force $expected"
    }
}
puts "    brute force: [dict get $counts 1] clean, [dict get $counts 0] with no clean arrangement"
check "proof with eviction equals brute force in 40 windows" {$mismatches == 0}

puts "dev_solve_random: speed in tclsh (shift 3, both flips)"
# A table copy with a new id starts with empty caches, so the first pass shows
# the cost of a block's first windows and the second pass a warm cache.
foreach count {8 10 12} {
    foreach swaps {0 1} {
        set fresh [abutfix::table::allow_fill $table {{FILL4 4} {FILL2 2} {FILL1 1}}]
        set windows {}
        for {set trial 0} {$trial < 100} {incr trial} {
            lappend windows [make_window $count {0 0 0 1 2}]
        }
        set times {}
        foreach pass {cold warm} {
            set states 0
            set clean 0
            set start [clock microseconds]
            foreach window $windows {
                set result [abutfix::solve::window $fresh $window [dict create shift_sites 3 swaps $swaps]]
                incr states [dict get $result states]
                if {[dict get $result status] eq "clean"} {
                    incr clean
                }
            }
            lappend times [expr {([clock microseconds] - $start) / 100000.0}]
        }
        puts [format "    %2d cells, swaps %d: %6.2f ms a window cold, %6.2f warm, %4d states, %3d of 100 clean" \
            $count $swaps {*}$times [expr {$states / 100}] $clean]
        check "$count cells with swaps $swaps under 50 ms a window" {[lindex $times 0] < 50}
    }
}

puts "dev_solve_random: full-size library (850 masters, 250 profiles a side)"
set masters {}
set width_of {}
for {set index 0} {$index < 850} {incr index} {
    set master M$index
    lappend masters $master
    dict set width_of $master [pick {2 3 3 4 4 5 6 8 12 20}]
}
set start [clock microseconds]
set large [make_library $work/large.pairs $masters 250 0.15]
set seconds [expr {([clock microseconds] - $start) / 1e6}]
puts [format "    wrote and read %d flag lines in %.2f s" [dict size [dict get $large flags]] $seconds]
check "large table reads in under 10 s" {$seconds < 10}
set windows {}
for {set trial 0} {$trial < 200} {incr trial} {
    lappend windows [make_window 12 {0 0 0 1 2}]
}
set start [clock microseconds]
set clean 0
foreach window $windows {
    if {[dict get [abutfix::solve::window $large $window {shift_sites 3 swaps 1}] status] eq "clean"} {
        incr clean
    }
}
set each [expr {([clock microseconds] - $start) / 200000.0}]
puts [format "    12 cells, swaps 1, cold cache: %.2f ms a window over 200 windows, %d clean" $each $clean]
check "under 50 ms a window" {$each < 50}

if {$failures} {
    puts "dev_solve_random: $failures FAILED"
    exit 1
}
puts "dev_solve_random: all passed"
