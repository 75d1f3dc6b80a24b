#!/usr/bin/env tclsh
# Marker list checks

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# Load the sources from ABUTFIX_SOURCE when it is set, to run against a planted copy
set sources [file join $root abutfix]
if {[info exists env(ABUTFIX_SOURCE)]} {
    set sources $env(ABUTFIX_SOURCE)
}
source [file join $sources markers.tcl]
set work [file join $root build solver dev_markers]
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

proc check_error {name pattern script} {
    global failures
    if {![catch {uplevel 1 $script} message]} {
        puts "  FAIL  $name (no error)"
        incr failures
    } elseif {![string match $pattern $message]} {
        puts "  FAIL  $name (message '$message')"
        incr failures
    } else {
        puts "  pass  $name ($message)"
    }
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return $path
}

set header "# abutfix deck markers\n# deck [string repeat ab 32]\n# layout top.gds\ttop top\nrule\tx1_um\ty1_um\tx2_um\ty2_um\n"

puts "dev_markers: reading"
set path [write_file $work/good.tsv "${header}m1_tip\t12.312\t40.500\t12.420\t40.770\nv0_cluster\t1.000\t0.300\t1.100\t0.400\n"]
set markers [abutfix::markers::read $path]
check "two markers" {[llength $markers] == 2}
check "first marker" {[lindex $markers 0] eq {m1_tip 12.312 40.500 12.420 40.770}}
set empty [abutfix::markers::read [write_file $work/empty.tsv $header]]
check "empty list" {[llength $empty] == 0}
check_error "no column line" "*missing the column line*" {
    abutfix::markers::read [write_file $work/bad.tsv "# abutfix deck markers\n"]
}
check_error "data before column line" "*:1: expected the column line*" {
    abutfix::markers::read [write_file $work/bad.tsv "m1_tip\t1\t1\t2\t2\n"]
}
check_error "four fields" "*:5: expected*" {
    abutfix::markers::read [write_file $work/bad.tsv "${header}m1_tip\t1\t1\t2\n"]
}
check_error "not a number" "*:5: '1,5' is not a number*" {
    abutfix::markers::read [write_file $work/bad.tsv "${header}m1_tip\t1\t1,5\t2\t2\n"]
}
check_error "swapped corners" "*:5: box has its corners swapped*" {
    abutfix::markers::read [write_file $work/bad.tsv "${header}m1_tip\t3\t1\t2\t2\n"]
}

puts "dev_markers: mapping"
# Two rows of 0.27 um; the upper row is given first to check the sort
set rows [list \
    [list 0.270 0.540 {{1.026 c d} {0.540 a c}}] \
    [list 0.000 0.270 {{0.324 x y} {0.378 y z} {0.540 z w}}] \
]
set markers {
    {m1_tip 0.300 0.100 0.360 0.200}
    {m1_tip 0.324 0.100 0.378 0.200}
    {v0_cluster 0.500 0.300 0.580 0.500}
    {v0_cluster 0.700 0.300 0.800 0.500}
    {v0_cluster 0.540 0.550 0.560 0.600}
    {m1_tip 0.340 0.250 0.400 0.280}
    {m1_tip 0.324 0.260 0.378 0.290}
}
set result [abutfix::markers::map $markers $rows]
set mapped [dict get $result mapped]
set unmapped [dict get $result unmapped]
check "four mapped" {[llength $mapped] == 4}
check "nearest boundary to the centre" {[lindex $mapped 0 1] eq {0.324 x y} && [lindex $mapped 0 2] == 1}
check "tie between two boundaries goes left" {[lindex $mapped 1 1] eq {0.324 x y}}
check "upper row found" {[lindex $mapped 2 1] eq {0.540 a c} && [lindex $mapped 2 2] == 0}
check "box across a rail goes to the row of its centre" {[lindex $mapped 3 1] eq {0.378 y z} && [lindex $mapped 3 2] == 1}
check "box whose centre row has no boundary in it is kept" {[lsearch -exact $unmapped {m1_tip 0.324 0.260 0.378 0.290}] >= 0}
check "box without a boundary is kept" {[lsearch -exact $unmapped {v0_cluster 0.700 0.300 0.800 0.500}] >= 0}
check "box above every row is kept" {[lsearch -exact $unmapped {v0_cluster 0.540 0.550 0.560 0.600}] >= 0}
check "nothing dropped" {[llength $mapped] + [llength $unmapped] == [llength $markers]}
check_error "bad row" "row 0: expected*" {abutfix::markers::map $markers {{0.5 0.2 {}}}}

if {$failures} {
    puts "dev_markers: $failures FAILED"
    exit 1
}
puts "dev_markers: all passed"
