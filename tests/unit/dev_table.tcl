#!/usr/bin/env tclsh
# Pair table checks

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# Load the sources from ABUTFIX_SOURCE when it is set, to run against a planted copy
set sources [file join $root abutfix]
if {[info exists env(ABUTFIX_SOURCE)]} {
    set sources $env(ABUTFIX_SOURCE)
}
source [file join $sources table.tcl]
set work [file join $root build solver dev_table]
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

# Expect an error whose message matches a pattern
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

set sha [string repeat ab 32]
set header [join [list \
    "# abutfix pair table" \
    "kit\tasap7" \
    "site_width_um\t0.054" \
    "row_height_um\t0.270" \
    "reach_um\t0.162" \
    "deck\t$sha\tasap7_abutment.drc" \
    "gds\t$sha\tcells.gds" \
    "lef\t$sha\tcells.lef"] \n]

# Make a small library
# INV has a right profile p0002 in N that NAND's left p0003 flags, FILL1 is
# flagged beside INV's p0002 too, and FILL2 is clean everywhere.
set body {}
foreach {master n_left n_right} {INV p0001 p0002 NAND p0003 p0004 FILL1 p0005 p0005 FILL2 p0000 p0000} {
    foreach orient {N FS} {
        lappend body "edge\t$master\t$orient\t$n_left\t$n_right"
    }
    foreach orient {FN S} {
        lappend body "edge\t$master\t$orient\t$n_right\t$n_left"
    }
}
lappend body "flag\tp0002\tp0003\tm1_tip,v0_cluster"
lappend body "flag\tp0002\tp0005\tv0_cluster"
set good [write_file $work/good.pairs "$header\n[join $body \n]\n"]

puts "dev_table: reading $good"
set table [abutfix::table::read $good]
check "kit read" {[dict get $table kit] eq "asap7"}
check "site width read" {[dict get $table site_width_um] == 0.054}
check "four masters" {[dict size [dict get $table edges]] == 4}

puts "dev_table: verdicts"
check "INV N | NAND N flagged" {[abutfix::table::verdict $table INV N NAND N] eq {m1_tip v0_cluster}}
check "INV FN | NAND N clean" {[abutfix::table::verdict $table INV FN NAND N] eq {}}
check "INV FS | NAND FS flagged" {[abutfix::table::verdict $table INV FS NAND FS] ne {}}
check "NAND N | INV N clean" {[abutfix::table::verdict $table NAND N INV N] eq {}}
check_error "unknown master" "*master BUF is not in the table" {abutfix::table::verdict $table BUF N INV N}
check_error "orientations of two rows" "*cannot stand in one row" {abutfix::table::verdict $table INV N INV FS}

puts "dev_table: run checks"
check "matching run passes" {[abutfix::table::check $table asap7 $sha 0.054] eq ""}
check_error "other kit" "*for kit asap7, the run is for kit ihp-sg13g2" {abutfix::table::check $table ihp-sg13g2 $sha 0.054}
check_error "other deck" "*made with deck*" {abutfix::table::check $table asap7 [string repeat cd 32] 0.054}
check_error "other site" "*site width 0.054 um, the run's site is 0.48 um" {abutfix::table::check $table asap7 $sha 0.48}

puts "dev_table: master-pair override"
set missed [abutfix::table::add_flag $table NAND N INV N v0_cluster]
check "override flags NAND N | INV N" {[abutfix::table::verdict $missed NAND N INV N] eq {v0_cluster}}
check "override leaves NAND FN | INV N" {[abutfix::table::verdict $missed NAND FN INV N] eq {}}
check "original copy untouched" {[abutfix::table::verdict $table NAND N INV N] eq {}}

puts "dev_table: fill"
check_error "fill without fill masters" "*allow_fill*" {abutfix::table::fill $table INV N NAND N 1 N}
set filled [abutfix::table::allow_fill $table {{FILL2 2} {FILL1 1}}]
check "gap of 0 gives nothing" {[abutfix::table::fill $filled INV FN NAND N 0 N] eq {}}
check "gap of 2 takes one FILL2" {[abutfix::table::fill $filled INV N NAND N 2 N] eq {{FILL2 N}}}
check "gap of 3 after INV N avoids FILL1 first" \
    {[abutfix::table::fill $filled INV N NAND N 3 N] eq {{FILL2 N} {FILL1 N}}}
check "gap of 1 after INV N has no clean fill" {[abutfix::table::fill $filled INV N NAND N 1 N] eq {}}
check "gap of 1 after INV FN takes FILL1" {[abutfix::table::fill $filled INV FN NAND N 1 N] eq {{FILL1 N}}}
check "gap of 1 at a row end" {[abutfix::table::fill $filled {} {} INV N 1 N] eq {{FILL1 N}}}
set chain [abutfix::table::fill $filled INV FS NAND S 5 FS]
check "gap of 5 in an FS row takes three cells" {[llength $chain] == 3 && [lsearch -exact $chain {FILL1 FS}] >= 0}
lassign [abutfix::table::fill_best $filled INV N NAND N 1 N] flagged chain rules
check "best dirty fill of 1 counts one flag" {$flagged == 1 && $chain eq {{FILL1 N}} && $rules eq {v0_cluster}}
set wide [abutfix::table::allow_fill $table {{FILL2 2}}]
check "odd gap with only two-site fill has no fill" {[abutfix::table::fill $wide INV FN NAND N 3 N] eq {}}
check "odd gap counts one flag" {[abutfix::table::fill_best $wide INV FN NAND N 3 N] eq {1 {} no_fill}}
check_error "fill master not in table" "*DECAP*" {abutfix::table::allow_fill $table {{DECAP 4}}}

puts "dev_table: bad tables"
set cases [list \
    "missing kit" [string map [list "kit\tasap7\n" ""] "$header\n[join $body \n]\n"] "*missing header line 'kit'" \
    "short edge" "$header\nedge\tINV\tN\tp0001\n" "*:9: expected 'edge*" \
    "bad orient" "$header\nedge\tINV\tR90\tp0001\tp0002\n" "*:9: expected 'edge*" \
    "bad sha" [string map [list "deck\t$sha" "deck\t1234"] "$header\n[join $body \n]\n"] "*:6: expected 'deck*" \
    "spaces for tabs" "$header\nedge INV N p0001 p0002\n" "*:9: unknown line*" \
    "duplicate edge" "$header\nedge\tINV\tN\tp0001\tp0002\nedge\tINV\tN\tp0001\tp0002\n" "*:10: second edge line*" \
    "flag on unused profile" "$header\nedge\tINV\tN\tp0001\tp0002\nflag\tp0009\tp0001\tm1_tip\n" "*:10: flag names right profile p0009*" \
    "no edges" "$header\n" "*no edge lines" \
]
foreach {name text pattern} $cases {
    set path [write_file $work/bad.pairs $text]
    check_error $name $pattern {abutfix::table::read $path}
}
check_error "missing file" "*cannot open pair table*" {abutfix::table::read $work/absent.pairs}

if {$failures} {
    puts "dev_table: $failures FAILED"
    exit 1
}
puts "dev_table: all passed"
