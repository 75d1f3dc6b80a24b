# Window solver

namespace eval ::abutfix::solve {
    variable flip_of {N FN FN N S FS FS S}
    variable mirrored {N 0 FN 1 S 1 FS 0}
    variable default_weights {flag 1000000.0 move 1.0 site 0.5 hpwl_um 2.0 pin_um 0.5 timing 1.0 timing_step 0.0}
    variable default_limit 200000

    # Search context of prove
    variable proof
    array set proof {}
}

proc ::abutfix::solve::Fail {message} {
    return -code error -errorcode {ABUTFIX SOLVE} $message
}

proc ::abutfix::solve::Option {options key default} {
    if {[dict exists $options $key]} {
        return [dict get $options $key]
    }
    return $default
}

# Check a window and turn it into the lists that the searches read
proc ::abutfix::solve::Setup {table window options} {
    variable flip_of
    variable mirrored
    variable default_weights

    foreach key {row_orient lo hi cells site_dbu} {
        if {![dict exists $window $key]} {
            Fail "window has no '$key'"
        }
    }
    set row [dict get $window row_orient]
    set lo [dict get $window lo]
    set hi [dict get $window hi]
    set site_dbu [dict get $window site_dbu]
    if {$row ni {N FS}} {
        Fail "window row orientation '$row' is not N or FS"
    }
    if {![string is integer -strict $lo] || ![string is integer -strict $hi] || $lo >= $hi} {
        Fail "window sites \[$lo, $hi) are not an integer range"
    }
    if {![string is integer -strict $site_dbu] || $site_dbu <= 0} {
        Fail "window site width '$site_dbu' DBU"
    }
    set orients [list $row [dict get $flip_of $row]]
    set x0 [Option $window x0_dbu 0]
    set dbu_per_um [expr {$site_dbu / [dict get $table site_width_um]}]

    set weights $default_weights
    foreach {key value} [Option $options weights {}] {
        if {![dict exists $default_weights $key] || ![string is double -strict $value]} {
            Fail "bad weight '$key $value'"
        }
        dict set weights $key $value
    }
    set shift [Option $options shift_sites 3]
    if {![string is integer -strict $shift] || $shift < 0} {
        Fail "shift_sites '$shift' is not a count of sites"
    }

    # Neighbours outside the window
    set ends {}
    foreach side {left right} {
        set neighbour [Option $window $side {}]
        if {[llength $neighbour] == 0} {
            lappend ends {} {}
        } elseif {[llength $neighbour] == 2 && [lindex $neighbour 1] in $orients} {
            lappend ends {*}$neighbour
        } else {
            Fail "$side neighbour '$neighbour' is not {master orient} in a row of $row"
        }
    }

    # Cells, their start places and their pins
    if {[llength [dict get $window cells]] == 0} {
        Fail "window has no cells"
    }
    set cells {}
    set denied {}
    set names {}
    set end $lo
    set index 0
    foreach cell [dict get $window cells] {
        foreach key {name master width site orient} {
            if {![dict exists $cell $key]} {
                Fail "window cell $index has no '$key'"
            }
        }
        set name [dict get $cell name]
        set width [dict get $cell width]
        set site [dict get $cell site]
        set orient [dict get $cell orient]
        if {![string is integer -strict $width] || $width < 1 || ![string is integer -strict $site]} {
            Fail "cell $name has width '$width' and site '$site'"
        }
        if {$orient ni $orients} {
            Fail "cell $name stands as $orient in a row of $row"
        }
        if {$site < $end || $site + $width > $hi} {
            Fail "cell $name at site $site overlaps its left neighbour or leaves the window \[$lo, $hi)"
        }
        if {[dict exists $names $name]} {
            Fail "cell $name is in the window twice"
        }
        dict set names $name 1
        set end [expr {$site + $width}]
        ::abutfix::table::verdict $table [dict get $cell master] $orient [dict get $cell master] $orient
        foreach state [Option $cell denied {}] {
            dict set denied "$index [lindex $state 0] [lindex $state 1]" 1
        }
        lappend cells [list $name [dict get $cell master] $width $site $orient \
            [Option $cell fixed 0] [Option $cell penalty 0.0] [Option $cell pins {}]]
        incr index
    }

    # Reference span of each net on each cell's pins
    # A net's span is its pins outside the window plus the start places of the
    # other window cells' pins on it. Charging each pin by how far it leaves
    # that span gives the change of half-perimeter wirelength in x when one
    # cell moves alone. It ignores two moved cells on one net, and the y span.
    set nets [Option $window nets {}]
    set pin_x {}
    set index 0
    foreach cell $cells {
        lassign $cell name master width site orient
        set origin [expr {$x0 + $site * $site_dbu}]
        foreach pin [lindex $cell 7] {
            lassign $pin net offset
            if {[dict get $mirrored $orient]} {
                set offset [expr {$width * $site_dbu - $offset}]
            }
            dict lappend pin_x $net [list $index [expr {$origin + $offset}]]
        }
        incr index
    }
    set records {}
    set index 0
    foreach cell $cells {
        lassign $cell name master width site orient fixed penalty pins
        set start_x [expr {$x0 + $site * $site_dbu}]
        set pin_records {}
        foreach pin $pins {
            lassign $pin net offset
            set span [Option $nets $net {}]
            foreach other [Option $pin_x $net {}] {
                lassign $other owner x
                if {$owner == $index} {
                    continue
                }
                if {[llength $span] == 0} {
                    set span [list $x $x]
                } else {
                    set span [list [expr {min([lindex $span 0], $x)}] [expr {max([lindex $span 1], $x)}]]
                }
            }
            set start_offset [expr {[dict get $mirrored $orient] ? $width * $site_dbu - $offset : $offset}]
            lappend pin_records [list $offset [expr {$start_x + $start_offset}] {*}$span]
        }
        lappend records [list $name $master $width $site $orient $fixed $penalty $pin_records]
        incr index
    }

    set excluded {}
    foreach state [Option $options exclude {}] {
        dict set excluded [join $state " "] 1
    }

    dict create row $row orients $orients lo $lo hi $hi \
        site_dbu $site_dbu x0 $x0 dbu_per_um $dbu_per_um weights $weights shift $shift \
        swaps [Option $options swaps 0] ends $ends cells $records denied $denied excluded $excluded
}

# Cost of one cell's state, apart from its abutments
proc ::abutfix::solve::NodeCost {setup index site orient} {
    variable mirrored
    Node [lindex [dict get $setup cells] $index] $site $orient [dict get $mirrored $orient] [Constants $setup]
}

proc ::abutfix::solve::Constants {setup} {
    set weights [dict get $setup weights]
    list [dict get $setup site_dbu] [dict get $setup x0] [dict get $setup dbu_per_um] \
        [dict get $weights move] [dict get $weights site] [dict get $weights timing] \
        [dict get $weights hpwl_um] [dict get $weights pin_um] [dict get $weights timing_step]
}

proc ::abutfix::solve::Node {cell site orient flipped constants} {
    lassign $cell name master width start start_orient fixed penalty pins
    if {$site == $start && $orient eq $start_orient} {
        return 0.0
    }
    lassign $constants site_dbu x0 scale move_weight site_weight timing_weight hpwl_weight pin_weight step_weight
    set origin [expr {$x0 + $site * $site_dbu}]
    set span [expr {$width * $site_dbu}]
    set growth 0.0
    set travel 0.0
    foreach pin $pins {
        lassign $pin offset start_x low high
        set x [expr {$flipped ? $origin + $span - $offset : $origin + $offset}]
        set travel [expr {$travel + ($x > $start_x ? $x - $start_x : $start_x - $x)}]
        if {$low ne ""} {
            set growth [expr {$growth + ($low > $x ? $low - $x : $x > $high ? $x - $high : 0)
                - ($low > $start_x ? $low - $start_x : $start_x > $high ? $start_x - $high : 0)}]
        }
    }

    # Give no credit for a shorter net, so that no cell moves for wirelength alone
    # The math functions max and abs are slow in Tcl 8.6, hence the conditionals.
    expr {$move_weight + $site_weight * ($site > $start ? $site - $start : $start - $site)
        + $timing_weight * $penalty + ($penalty > 0 ? $step_weight : 0.0)
        + ($hpwl_weight * ($growth > 0 ? $growth : 0.0) + $pin_weight * $travel) / $scale}
}

# Shortest path over the window's slots
# A state is {cell site orient kind cost}. Kind 0 keeps the slot's own cell,
# kind 1 puts the next cell here, and kind -1 the previous one, so that a pair
# of slots with kinds 1 and -1 is one adjacent swap.
proc ::abutfix::solve::Search {table setup swaps ignore_denied} {
    set cells [dict get $setup cells]
    set count [llength $cells]
    set lo [dict get $setup lo]
    set hi [dict get $setup hi]
    set shift [dict get $setup shift]
    set denied [dict get $setup denied]
    set excluded [dict get $setup excluded]
    set row [dict get $setup row]
    set flag_weight [dict get $setup weights flag]
    set constants [Constants $setup]
    set orients [dict get $setup orients]
    lassign [dict get $setup ends] left_master left_orient right_master right_orient

    # List the states of every slot
    set slots {}
    set total_states 0
    for {set slot 0} {$slot < $count} {incr slot} {
        set kinds {0}
        if {$swaps && ![lindex $cells $slot 5]} {
            if {$slot + 1 < $count && ![lindex $cells $slot+1 5]} {
                lappend kinds 1
            }
            if {$slot > 0 && ![lindex $cells $slot-1 5]} {
                lappend kinds -1
            }
        }
        set states {}
        foreach kind $kinds {
            set index [expr {$slot + $kind}]
            lassign [lindex $cells $index] name master width start start_orient fixed
            if {$fixed} {
                lappend states [list $index $start $start_orient 0 0.0]
                continue
            }
            switch -- $kind {
                0 {set nominal $start}
                1 {set nominal [lindex $cells $slot 3]}
                -1 {set nominal [expr {[lindex $cells $slot 3] + [lindex $cells $slot 2] - $width}]}
            }
            set first [expr {max($lo, $nominal - $shift)}]
            set last [expr {min($hi - $width, $nominal + $shift)}]
            set cell [lindex $cells $index]
            for {set site $first} {$site <= $last} {incr site} {
                foreach orient $orients flipped {0 1} {
                    if {[dict exists $excluded "$name $site $orient"]} {
                        continue
                    }
                    if {!$ignore_denied && [dict exists $denied "$index $site $orient"]} {
                        continue
                    }
                    lappend states [list $index $site $orient $kind [Node $cell $site $orient $flipped $constants]]
                }
            }
        }
        incr total_states [llength $states]
        lappend slots $states
    }

    # Start from the left neighbour
    set costs {}
    foreach state [lindex $slots 0] {
        lassign $state index site orient kind node
        if {$kind == -1} {
            lappend costs Inf
            continue
        }
        set flags [lindex [::abutfix::table::fill_best $table $left_master $left_orient \
            [lindex $cells $index 1] $orient [expr {$site - $lo}] $row] 0]
        lappend costs [expr {$node + $flags * $flag_weight}]
    }
    set backs [list {}]

    # Relax slot by slot
    # Unreached states keep the cost Inf, so that no test for empty is needed.
    set edges 0
    for {set slot 1} {$slot < $count} {incr slot} {
        set ends {}
        set prefixes {}
        set swapping {}
        set reached {}
        set positions {}
        set position 0
        foreach earlier [lindex $slots $slot-1] cost $costs {
            if {$cost < Inf} {
                lassign $earlier earlier_index earlier_site earlier_orient earlier_kind
                lappend ends [expr {$earlier_site + [lindex $cells $earlier_index 2]}]
                lappend prefixes "$earlier_index $earlier_orient"
                lappend swapping [expr {$earlier_kind == 1}]
                lappend reached $cost
                lappend positions $position
            }
            incr position
        }
        set costs {}
        set back {}
        foreach state [lindex $slots $slot] {
            lassign $state index site orient kind node
            set master [lindex $cells $index 1]
            set second [expr {$kind == -1}]
            set best Inf
            set from ""
            foreach end $ends prefix $prefixes first $swapping cost $reached position $positions {
                set gap [expr {$site - $end}]
                if {$gap < 0 || $first != $second} {
                    continue
                }
                set key "$prefix $index $orient $gap"
                if {![info exists pair($key)]} {
                    set pair($key) [expr {$flag_weight * [lindex [::abutfix::table::fill_best $table \
                        [lindex $cells [lindex $prefix 0] 1] [lindex $prefix 1] $master $orient $gap $row] 0]}]
                }
                if {$cost + $pair($key) < $best} {
                    set best [expr {$cost + $pair($key)}]
                    set from $position
                }
            }
            incr edges [llength $ends]
            lappend costs [expr {$best + $node}]
            lappend back $from
        }
        lappend backs $back
    }

    # Close on the right neighbour
    set best ""
    set position 0
    foreach state [lindex $slots end] cost $costs {
        lassign $state index site orient kind
        if {$cost < Inf && $kind != 1} {
            set flags [lindex [::abutfix::table::fill_best $table [lindex $cells $index 1] $orient \
                $right_master $right_orient [expr {$hi - $site - [lindex $cells $index 2]}] $row] 0]
            set total [expr {$cost + $flags * $flag_weight}]
            if {$best eq "" || $total < $best} {
                set best $total
                set final $position
            }
        }
        incr position
    }
    if {$best eq ""} {
        return [dict create status none cells {} fills {} flagged {} cost "" states $total_states edges $edges]
    }

    # Trace the path back
    set chosen {}
    set position $final
    for {set slot [expr {$count - 1}]} {$slot >= 0} {incr slot -1} {
        set chosen [linsert $chosen 0 [lindex $slots $slot $position]]
        set position [lindex $backs $slot $position]
    }
    set result [Describe $table $setup $chosen]
    dict set result cost $best
    dict set result states $total_states
    dict set result edges $edges
    return $result
}

# Fill the gaps of a chosen path and list what stays flagged
proc ::abutfix::solve::Describe {table setup chosen} {
    set cells [dict get $setup cells]
    set row [dict get $setup row]
    lassign [dict get $setup ends] left_master left_orient right_master right_orient

    # Walk the row from the left neighbour to the right one
    set items [list [list $left_master $left_master $left_orient [dict get $setup lo] 0]]
    set placed {}
    foreach state $chosen {
        lassign $state index site orient
        lassign [lindex $cells $index] name master width
        lappend items [list $name $master $orient $site $width]
        lappend placed [list $name $site $orient]
    }
    lappend items [list $right_master $right_master $right_orient [dict get $setup hi] 0]

    set fills {}
    set flagged {}
    foreach left [lrange $items 0 end-1] right [lrange $items 1 end] {
        lassign $left left_name first first_orient left_site left_width
        lassign $right right_name second second_orient right_site
        set start [expr {$left_site + $left_width}]
        lassign [::abutfix::table::fill_best $table $first $first_orient $second $second_orient \
            [expr {$right_site - $start}] $row] flags chain rules
        foreach fill $chain {
            lassign $fill master orient
            lappend fills [list $start $master $orient]
            incr start [Width $table $master]
        }
        if {$flags > 0} {
            lappend flagged [list $left_name $right_name $rules]
        }
    }
    dict create status [expr {[llength $flagged] ? "dirty" : "clean"}] cells $placed fills $fills \
        flagged $flagged
}

proc ::abutfix::solve::Width {table master} {
    foreach fill [dict get $table fills] {
        if {[lindex $fill 0] eq $master} {
            return [lindex $fill 1]
        }
    }
    Fail "fill master $master has no width"
}

proc ::abutfix::solve::Flags {result} {
    if {[dict get $result status] eq "none"} {
        return 1000000000
    }
    llength [dict get $result flagged]
}

proc ::abutfix::solve::window {table window options} {
    set setup [Setup $table $window $options]

    # Solve flips and shifts together first
    set result [Search $table $setup 0 0]
    dict set result swapped 0
    set states [dict get $result states]
    set edges [dict get $result edges]

    # Try adjacent swaps only where that left a flag
    if {[dict get $result status] ne "clean" && [dict get $setup swaps]} {
        set swapped [Search $table $setup 1 0]
        incr states [dict get $swapped states]
        incr edges [dict get $swapped edges]
        if {[Flags $swapped] < [Flags $result]} {
            set result $swapped
            dict set result swapped 1
        }
    }

    # Tell whether pin access alone stood in the way
    dict set result access_limited 0
    if {[dict get $result status] ne "clean" && [dict size [dict get $setup denied]] > 0} {
        set open [Search $table $setup [dict get $setup swaps] 1]
        incr states [dict get $open states]
        incr edges [dict get $open edges]
        if {[dict get $open status] eq "clean"} {
            dict set result access_limited 1
        }
    }
    dict set result states $states
    dict set result edges $edges
    return $result
}

# Tell whether a gap between two items can be left with no flag
proc ::abutfix::solve::GapClean {left_master left_orient right_master right_orient gap} {
    variable proof
    set key "gap $left_master $left_orient $right_master $right_orient $gap"
    if {![info exists proof($key)]} {
        set proof($key) [expr {[lindex [::abutfix::table::fill_best $proof(table) $left_master $left_orient \
            $right_master $right_orient $gap $proof(row)] 0] == 0}]
    }
    return $proof($key)
}

proc ::abutfix::solve::ClassOf {master orient} {
    variable proof
    if {$master eq ""} {
        return -
    }
    set key "class $master $orient"
    if {![info exists proof($key)]} {
        set proof($key) [::abutfix::table::RightClass $proof(table) $master $orient]
    }
    return $proof($key)
}

# List the cells that may abut an item's right edge with no gap, each as
# {type master orient class}
proc ::abutfix::solve::Touching {class master orient} {
    variable proof
    if {![info exists proof(touching,$class)]} {
        set list {}
        set type 0
        foreach next_master $proof(masters) {
            foreach next_orient $proof(orients) {
                if {[GapClean $master $orient $next_master $next_orient 0]} {
                    lappend list [list $type $next_master $next_orient [ClassOf $next_master $next_orient]]
                }
            }
            incr type
        }
        set proof(touching,$class) $list
    }
    return $proof(touching,$class)
}

# Name a fixed edge that nothing can stand beside cleanly, or return empty
proc ::abutfix::solve::Walls {table setup fixed_places widths} {
    variable proof
    lassign [dict get $setup ends] left_master left_orient right_master right_orient
    set anchors [list [list $left_master $left_master $left_orient [dict get $setup lo] 0]]
    foreach place [lsort -integer -index 1 $fixed_places] {
        lassign $place name site orient width
        lappend anchors [list $name [lindex $proof(fixed,$site) 1] $orient $site $width]
    }
    lappend anchors [list $right_master $right_master $right_orient [dict get $setup hi] 0]

    # Candidates are every movable master and fill master, in both flips
    set candidates {}
    dict for {master width} $widths {
        lappend candidates [list $master $width]
    }
    lappend candidates {*}[dict get $table fills]

    foreach first [lrange $anchors 0 end-1] second [lrange $anchors 1 end] {
        lassign $first first_name first_master first_orient first_site first_width
        lassign $second second_name second_master second_orient second_site
        set room [expr {$second_site - $first_site - $first_width}]
        if {$room == 0} {
            if {![GapClean $first_master $first_orient $second_master $second_orient 0]} {
                return "$first_name abuts $second_name, and the pair is flagged"
            }
            continue
        }
        foreach side {right left} {
            if {($side eq "right" ? $first_master : $second_master) eq ""} {
                continue
            }
            set clean 0
            foreach candidate $candidates {
                lassign $candidate master width
                if {$width > $room} {
                    continue
                }
                foreach orient $proof(orients) {
                    if {$side eq "right"} {
                        set clean [GapClean $first_master $first_orient $master $orient 0]
                    } else {
                        set clean [GapClean $master $orient $second_master $second_orient 0]
                    }
                    if {$clean} {
                        break
                    }
                }
                if {$clean} {
                    break
                }
            }
            if {!$clean} {
                if {$side eq "right"} {
                    return "no cell or fill stands cleanly right of $first_name"
                }
                return "no cell or fill stands cleanly left of $second_name"
            }
        }
    }
    return ""
}

# Place the rest of the cells from site x onwards
# need is the width of the cells left and class the right edge's class of the
# item that ends at x. Returns 1 when a clean arrangement was found, and then
# proof(path) holds it from right to left. Callers look up failed states
# themselves, which saves a call for most of them.
proc ::abutfix::solve::Place {x counts need master orient class} {
    variable proof
    if {[incr proof(visited)] > $proof(limit)} {
        return -code error -errorcode {ABUTFIX LIMIT} "search limit"
    }
    set bound $proof(bound,$x)
    set room [expr {$bound - $x}]
    set evict $proof(evict)

    # Abut one more cell
    foreach candidate [Touching $class $master $orient] {
        lassign $candidate type next_master next_orient next_class
        set left [lindex $counts $type]
        set width [lindex $proof(widths) $type]
        if {$left == 0 || $width > $room} {
            continue
        }
        set next [expr {$x + $width}]
        set rest [expr {$need - $width}]
        if {!$evict && $rest > $proof(free,$next)} {
            continue
        }
        set after [lreplace $counts $type $type [expr {$left - 1}]]
        if {![info exists proof(fail,$next\ $after\ $next_class)]
                && [Place $next $after $rest $next_master $next_orient $next_class]} {
            lappend proof(path) [list $type $x $next_orient]
            return 1
        }
    }

    # Leave a gap of fill before one more cell
    # Without eviction the gap can take only the sites that the cells left spare.
    set spare [expr {$evict ? $room : min($room, $proof(free,$x) - $need)}]
    if {$spare > 0} {
        set type 0
        foreach left $counts width $proof(widths) next_master $proof(masters) {
            if {$left > 0 && $width < $room} {
                set after [lreplace $counts $type $type [expr {$left - 1}]]
                set rest [expr {$need - $width}]
                foreach next_orient $proof(orients) {
                    set next_class [ClassOf $next_master $next_orient]
                    for {set gap 1} {$gap <= $spare && $gap + $width <= $room} {incr gap} {
                        set next [expr {$x + $gap + $width}]
                        if {(!$evict && $rest > $proof(free,$next))
                                || [info exists proof(fail,$next\ $after\ $next_class)]
                                || ![GapClean $master $orient $next_master $next_orient $gap]} {
                            continue
                        }
                        if {[Place $next $after $rest $next_master $next_orient $next_class]} {
                            lappend proof(path) [list $type [expr {$x + $gap}] $next_orient]
                            return 1
                        }
                    }
                }
            }
            incr type
        }
    }

    # Fill up to the next fixed cell, or to the window's end
    if {$bound == $proof(hi)} {
        if {($evict || $need == 0)
                && [GapClean $master $orient $proof(right_master) $proof(right_orient) $room]} {
            return 1
        }
    } else {
        lassign $proof(fixed,$bound) width fixed_master fixed_orient
        set next [expr {$bound + $width}]
        set next_class [ClassOf $fixed_master $fixed_orient]
        if {($evict || $need <= $proof(free,$next))
                && ![info exists proof(fail,$next\ $counts\ $next_class)]
                && [GapClean $master $orient $fixed_master $fixed_orient $room]
                && [Place $next $counts $need $fixed_master $fixed_orient $next_class]} {
            return 1
        }
    }
    set proof(fail,$x\ $counts\ $class) 1
    return 0
}

proc ::abutfix::solve::prove {table window {options {}}} {
    variable proof
    variable default_limit
    set setup [Setup $table $window {}]
    set lo [dict get $setup lo]
    set hi [dict get $setup hi]
    set evict [Option $options evict 0]

    # Group the movable cells by master and note the fixed ones
    array unset proof
    set proof(table) $table
    set proof(row) [dict get $setup row]
    set proof(orients) [dict get $setup orients]
    set proof(hi) $hi
    set proof(limit) [Option $options limit $default_limit]
    set proof(evict) $evict
    set proof(visited) 0
    set proof(path) {}
    lassign [dict get $setup ends] left_master left_orient proof(right_master) proof(right_orient)
    set types {}
    set fixed_places {}
    foreach cell [dict get $setup cells] {
        lassign $cell name master width site orient fixed
        if {$fixed} {
            set proof(fixed,$site) [list $width $master $orient]
            lappend fixed_places [list $name $site $orient $width]
        } else {
            dict lappend types $master $name
            set width_of($master) $width
        }
    }
    set proof(masters) [dict keys $types]
    set proof(widths) {}
    set counts {}
    foreach master $proof(masters) {
        lappend proof(widths) $width_of($master)
        lappend counts [llength [dict get $types $master]]
    }

    # Check the edges of the fixed cells first
    # Whatever stands beside a fixed cell must be clean with it, so an edge
    # that no cell or fill clears settles the proof without a search.
    set wall [Walls $table $setup $fixed_places [array get width_of]]
    if {$wall ne ""} {
        array unset proof
        return [dict create clean 0 size 0 evict $evict detail $wall]
    }

    # Tabulate the next fixed cell and the free sites from each site
    set bound $hi
    set free 0
    for {set x $hi} {$x >= $lo} {incr x -1} {
        if {[info exists proof(fixed,$x)]} {
            set bound $x
        }
        set proof(bound,$x) $bound
        set proof(free,$x) $free
        if {$x > $lo} {
            set covered 0
            foreach place $fixed_places {
                lassign $place - site - width
                if {$x - 1 >= $site && $x - 1 < $site + $width} {
                    set covered 1
                }
            }
            if {!$covered} {
                incr free
            }
        }
    }

    # Search, and stop at the limit without a verdict
    set need 0
    foreach count $counts width $proof(widths) {
        incr need [expr {$count * $width}]
    }
    if {!$evict && $need > $proof(free,$lo)} {
        set found 0
    } elseif {[catch {Place $lo $counts $need $left_master $left_orient [ClassOf $left_master $left_orient]} \
            found details]} {
        if {[dict get $details -errorcode] eq {ABUTFIX LIMIT}} {
            set visited $proof(visited)
            array unset proof
            return [dict create clean unknown size $visited limit [Option $options limit $default_limit] \
                evict $evict]
        }
        array unset proof
        return -options $details $found
    }
    set visited $proof(visited)
    if {!$found} {
        array unset proof
        return [dict create clean 0 size $visited evict $evict]
    }

    # Name the cells of the example and fill its gaps
    set placed {}
    foreach step [lreverse $proof(path)] {
        lassign $step type site orient
        set master [lindex $proof(masters) $type]
        set names [dict get $types $master]
        dict set types $master [lrange $names 1 end]
        lappend placed [list [lindex $names 0] $site $orient]
    }
    set evicted [concat {*}[dict values $types]]
    array unset proof
    set chosen {}
    set index 0
    set by_name {}
    foreach cell [dict get $setup cells] {
        dict set by_name [lindex $cell 0] $index
        incr index
    }
    foreach place [concat $placed [lrange $fixed_places 0 end]] {
        lassign $place name site orient
        lappend chosen [list [dict get $by_name $name] $site $orient]
    }
    set chosen [lsort -integer -index 1 $chosen]
    set example [Describe $table $setup $chosen]
    dict unset example status
    dict unset example flagged
    dict set example evicted $evicted
    dict create clean 1 example $example size $visited evict $evict
}

# Reason code of a weakpoint that is left
proc ::abutfix::solve::classify {history} {
    set prove [Option $history prove {}]
    set solved [Option $history solve {}]
    set timing [Option $history timing_rejects 0]
    set route [Option $history route_rejects 0]
    set access [Option $solved access_limited 0]

    if {[Option $history fixed_pair 0]} {
        return [list FIXED_PAIR "both cells are fixed cells"]
    }
    if {[Option $history found_round 0] >= [Option $history rounds 3]} {
        return [list ROUND_LIMIT "found by the deck run after round [Option $history found_round 0]"]
    }
    # With the budget ended, a later round would have searched again with the pair flagged in the run's table
    if {[Option $history table_miss 0]} {
        if {[Option $history budget_round ""] ne ""} {
            return [list BUDGET "the deck flags a pair that the table calls clean, and the time budget ended the\
                repair after round [dict get $history budget_round]"]
        }
        return [list TABLE_MISS "deck flags a pair that the table calls clean"]
    }

    # Excuse only a proof over the whole segment
    if {[Option $prove clean ""] eq "0" && [Option $history segment 0]} {
        set detail "no clean arrangement in the segment, [dict get $prove size] states searched"
        if {![Option $prove evict 0]} {
            append detail ", no free site in reach"
        }
        return [list NO_LEGAL_MOVE $detail]
    }

    # A window named in every round that routed it
    set tried [lsort -unique [Option $history tried_rounds {}]]
    set named [lsort -unique [Option $history named_rounds {}]]
    set states [join [Option $history states {}] "; "]
    if {[llength $tried] > 0 && $named eq $tried} {
        if {[Option $history named_timing 0] == 0} {
            return [list ROUTE $states]
        }
        return [list TIMING $states]
    }
    if {[Option $history budget_round ""] ne ""} {
        return [list BUDGET "the time budget ended the repair after round [dict get $history budget_round]"]
    }

    # A window whose every route was named or lost with its dropped round
    set failed [lsort -unique [concat $named [Option $history dropped_rounds {}]]]
    if {[llength $tried] > 0 && [llength [lmap round $tried {expr {$round in $failed ? [continue] : $round}}]] == 0} {
        return [list TIMING $states]
    }

    if {$timing + $route + $access > 0} {
        set detail "$timing clean configurations rejected for timing, $route for routing"
        if {$access} {
            append detail ", clean ones blocked by pin access"
        }
        if {$route + $access > $timing} {
            return [list ROUTE $detail]
        }
        return [list TIMING $detail]
    }

    switch -- [Option $prove clean ""] {
        1 {set detail "a clean arrangement exists beyond the window's limits"}
        0 {set detail "proof covered the window, not its whole segment"}
        unknown {set detail "proof stopped at [dict get $prove size] states"}
        default {set detail "no proof was run"}
    }
    return [list SEARCH_LIMIT $detail]
}
