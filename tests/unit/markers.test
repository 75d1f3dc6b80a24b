# Marker list tests

source [file join [file dirname [info script]] harness.tcl]
tool_source markers

# Rows of a small block, boundaries given out of order on purpose
proc rows {} {
    return {
        {0.000 0.270 {{0.972 u1 u2} {1.080 u2 u3} {1.296 u3 u4} {2.214 u8 u9}}}
        {0.270 0.540 {{2.268 u6 u7 FN} {2.160 u5 u6 N}}}
    }
}

proc markers {} {
    return [abutfix::markers::read [case unit_markers.tsv]]
}

# Return the left and right instance and row of every marker, or "unmapped"
proc mapping {markers rows} {
    set result [abutfix::markers::map $markers $rows]
    set found [dict create]
    foreach entry [dict get $result mapped] {
        lassign $entry marker boundary row
        dict set found $marker [list [lindex $boundary 1] [lindex $boundary 2] $row]
    }
    foreach marker [dict get $result unmapped] {
        dict set found $marker unmapped
    }
    set count [expr {[llength [dict get $result mapped]] + [llength [dict get $result unmapped]]}]
    if {$count != [llength $markers]} {
        fail "map returned $count markers for [llength $markers]"
    }
    return [lmap marker $markers {dict get $found $marker}]
}

# Reading
test read_valid {
    set list [markers]
    check_equal [llength $list] 8 "markers read"
    lassign [lindex $list 0] rule x1 y1 x2 y2
    check_equal $rule m1_tip "rule of the first marker"
    check {$x1 == 1.026 && $y1 == 0.0 && $x2 == 1.134 && $y2 == 0.27} "box of the first marker {$x1 $y1 $x2 $y2}"
    check_equal [lindex $list 3 0] v0_cluster "rule of the fourth marker"
    check {[lindex $list 3 4] == 0.45} "top of the fourth marker"
} -broken {
    redirect_case unit_markers.tsv [broken_copy unit_markers.tsv [list "m1_tip\t1.026\t0.000" "m1_tip\t1.062\t0.000"]]
}

test read_empty {
    check_equal [abutfix::markers::read [case empty_markers.tsv]] {} "markers of an empty list"
} -broken {
    redirect_case empty_markers.tsv [case unit_markers.tsv]
}

test read_missing_column_line {
    set path [broken_copy unit_markers.tsv [list "rule\tx1_um\ty1_um\tx2_um\ty2_um\n" ""] no_column]
    check_error {abutfix::markers::read $path} * "marker list without its column line"
    set path [broken_copy empty_markers.tsv [list "rule\tx1_um\ty1_um\tx2_um\ty2_um\n" ""] no_column]
    check_error {abutfix::markers::read $path} * "empty marker list without its column line"
} -broken {
    stub broken_copy {name mapping suffix} {return [case $name]}
}

set unparsable {
    text_coordinate "m1_tip\t1.026\tzero\t1.134\t0.270"
    short_line      "m1_tip\t1.026\t0.000\t1.134"
    no_rule         "\t1.026\t0.000\t1.134\t0.270"
    long_line       "m1_tip\t1.026\t0.000\t1.134\t0.270\t9.999"
}
foreach {tag line} $unparsable {
    test unparsable_$tag [string map [list @TAG@ $tag @LINE@ [list $line]] {
        set path [write_file [scratch @TAG@.tsv] "[read_file [case unit_markers.tsv]]@LINE@\n"]
        check_error {abutfix::markers::read $path} * "marker list with the line {@LINE@}"
    }] -broken {
        stub scratch {name} {return [file join $::harness::build unused.tsv]}
        stub write_file {path text} {return [case unit_markers.tsv]}
    }
}

test read_missing_file {
    check_error {abutfix::markers::read [scratch no_such_markers.tsv]} * "marker list that does not exist"
} -broken {
    stub scratch {name} {return [case unit_markers.tsv]}
}

# Mapping to boundaries
test map_box_around_boundary {
    set result [mapping [lrange [markers] 0 0] [rows]]
    check_equal $result {{u2 u3 0}} "marker over the boundary at 1.080"
} -broken {
    stub rows {} {return {{0.000 0.270 {{0.972 u1 u2} {1.150 u2 u3} {1.296 u3 u4}}}}}
}

test map_nearest_centre {
    set result [mapping [lrange [markers] 1 1] [rows]]
    check_equal $result {{u2 u3 0}} "marker over three boundaries, centre at 1.125"
} -broken {
    stub mapping {markers rows} {return {{u3 u4 0}}}
}

test map_tie_goes_left {
    set result [mapping [lrange [markers] 2 2] [rows]]
    check_equal $result {{u1 u2 0}} "marker from 0.972 to 1.080, centre halfway"
} -broken {
    stub abutfix::markers::map {markers rows} {
        return [dict create mapped [list [list [lindex $markers 0] {1.080 u2 u3} 0]] unmapped {}]
    }
}

test map_row_of_centre {
    set result [mapping [lrange [markers] 3 3] [rows]]
    check_equal $result {{u5 u6 1}} "marker across two rows, centre in the upper one"
    set result [mapping [lrange [markers] 5 5] [rows]]
    check_equal $result {{u5 u6 1}} "marker with its centre on the row line at 0.270"
} -broken {
    stub rows {} {return {{0.000 0.540 {{0.972 u1 u2} {1.080 u2 u3} {1.296 u3 u4} {2.214 u8 u9}}}}}
}

test map_boundary_on_box_edge {
    set result [mapping [lrange [markers] 4 4] [rows]]
    check_equal $result {{u2 u3 0}} "marker whose left edge lies on the boundary at 1.080"
} -broken {
    stub mapping {markers rows} {return unmapped}
}

test map_extra_fields_pass {
    set result [abutfix::markers::map [lrange [markers] 3 3] [rows]]
    check_equal [lindex [dict get $result mapped] 0 1] {2.160 u5 u6 N} "boundary with its extra field"
} -broken {
    stub rows {} {return {{0.000 0.270 {}} {0.270 0.540 {{2.268 u6 u7 FN} {2.160 u5 u6}}}}}
}

test map_unmapped_reported {
    set result [mapping [lrange [markers] 6 7] [rows]]
    check_equal $result {unmapped unmapped} "marker with no boundary in its box, and marker in no row"
} -broken {
    stub abutfix::markers::map {markers rows} {return {mapped {} unmapped {}}}
}

test map_all_markers {
    set result [mapping [markers] [rows]]
    set expected {{u2 u3 0} {u2 u3 0} {u1 u2 0} {u5 u6 1} {u2 u3 0} {u5 u6 1} unmapped unmapped}
    check_equal $result $expected "every marker of the list"
} -broken {
    redirect_case unit_markers.tsv [broken_copy unit_markers.tsv [list "v0_cluster\t5.000" "v0_cluster\t1.250"]]
}

harness::finish
