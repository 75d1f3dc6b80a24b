# Deck markers

namespace eval ::abutfix::markers {}

proc ::abutfix::markers::Fail {where message} {
    return -code error -errorcode {ABUTFIX MARKERS} "$where: $message"
}

proc ::abutfix::markers::read {path} {
    if {[catch {open $path r} channel]} {
        Fail $path "cannot open marker list: $channel"
    }
    set text [::read $channel]
    close $channel

    set markers {}
    set columns 0
    set number 0
    foreach line [split $text \n] {
        incr number
        set where "$path:$number"
        set line [string trimright $line \r]
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        if {!$columns} {
            if {$fields ne {rule x1_um y1_um x2_um y2_um}} {
                Fail $where "expected the column line 'rule x1_um y1_um x2_um y2_um', got '$line'"
            }
            set columns 1
            continue
        }

        # Check one marker box
        lassign $fields rule x1 y1 x2 y2
        if {[llength $fields] != 5 || ![regexp {^[A-Za-z0-9_]+$} $rule]} {
            Fail $where "expected 'rule<TAB>x1<TAB>y1<TAB>x2<TAB>y2', got '$line'"
        }
        foreach value [list $x1 $y1 $x2 $y2] {
            if {![string is double -strict $value]} {
                Fail $where "'$value' is not a number in '$line'"
            }
        }
        if {$x1 > $x2 || $y1 > $y2} {
            Fail $where "box has its corners swapped in '$line'"
        }
        lappend markers [list $rule $x1 $y1 $x2 $y2]
    }
    if {!$columns} {
        Fail $path "missing the column line 'rule x1_um y1_um x2_um y2_um'"
    }
    return $markers
}

# Return the index of the last element whose key at index 0 is not above value,
# or -1.
proc ::abutfix::markers::Floor {sorted value} {
    set low 0
    set high [expr {[llength $sorted] - 1}]
    set found -1
    while {$low <= $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $sorted $middle 0] <= $value} {
            set found $middle
            set low [expr {$middle + 1}]
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $found
}

proc ::abutfix::markers::map {markers rows} {
    # Sort rows by their lower edge and each row's boundaries by x
    set sorted {}
    set index 0
    foreach row $rows {
        lassign $row y_low y_high boundaries
        if {[llength $row] != 3 || ![string is double -strict $y_low] || ![string is double -strict $y_high]
                || $y_low >= $y_high} {
            Fail "row $index" "expected '{y_low y_high boundaries}', got '[string range $row 0 80]'"
        }
        foreach boundary $boundaries {
            if {![string is double -strict [lindex $boundary 0]]} {
                Fail "row $index" "boundary '$boundary' does not start with x in um"
            }
        }
        lappend sorted [list $y_low $y_high [lsort -real -index 0 $boundaries] $index]
        incr index
    }
    set sorted [lsort -real -index 0 $sorted]

    # Map each marker from the centre of its box
    # Coordinates are rounded to 1 nm in the list, so a boundary on the box's
    # edge is taken as inside.
    set tolerance 0.0005
    set mapped {}
    set unmapped {}
    foreach marker $markers {
        lassign $marker rule x1 y1 x2 y2
        set x_centre [expr {($x1 + $x2) / 2.0}]
        set y_centre [expr {($y1 + $y2) / 2.0}]
        set position [Floor $sorted $y_centre]
        if {$position < 0 || $y_centre >= [lindex $sorted $position 1]} {
            lappend unmapped $marker
            continue
        }
        lassign [lindex $sorted $position] - - boundaries row

        # Look at the boundaries on either side of the centre
        # Equal distances go to the left boundary.
        set left [Floor $boundaries $x_centre]
        set best ""
        foreach candidate [list $left [expr {$left + 1}]] {
            if {$candidate < 0 || $candidate >= [llength $boundaries]} {
                continue
            }
            set x [lindex $boundaries $candidate 0]
            if {$x < $x1 - $tolerance || $x > $x2 + $tolerance} {
                continue
            }
            set distance [expr {abs($x - $x_centre)}]
            if {$best eq "" || $distance < $best_distance - 1e-9} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend unmapped $marker
        } else {
            lappend mapped [list $marker [lindex $boundaries $best] $row]
        }
    }
    return [dict create mapped $mapped unmapped $unmapped]
}
