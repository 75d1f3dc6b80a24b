# Router check of two M4 wires on adjacent tracks
# Run as: KEEPOUT_PROBE_ARGS="DB REPORT PRL_NM SIZES" ABUTFIX_HOME=repo openroad -no_init -exit keepout_probe.tcl
# SIZES is {width backward side forward} in um for an end-of-line keep-out on M4, or {} for the LEF's rules alone.

lassign $::env(KEEPOUT_PROBE_ARGS) in out prl sizes
source [file join $::env(ABUTFIX_HOME) abutfix eco.tcl]
set_thread_count 2
read_db $in
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set lef_rules [llength [$m4 getTechLayerEolKeepOutRules]]

# Draw one net on each of two adjacent M4 tracks, a from x 988 to 2012 and b from 2012 - PRL rightwards
proc wire_on {name x1 x2 y} {
    set net [odb::dbNet_create $::block $name]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $::m4 ROUTED
    $encoder addPoint $x1 $y
    $encoder addPoint $x2 $y
    $encoder end
}
set tracks [[$block findTrackGrid $m4] getGridY]
lassign [lrange $tracks end-3 end-2] low high
set half [expr {[$m4 getWidth] / 2}]
wire_on probe_a [expr {988 + $half}] [expr {2012 - $half}] $low
wire_on probe_b [expr {2012 - $prl + $half}] 3000 $high
puts "keepout probe: M4 tracks y $low and $high, $prl DBU of parallel run"

# Add the keep-out, check, and take it out again
set made {}
if {[llength $sizes]} {
    set made [abutfix::eco::Keepouts $tech [dict create M4 $sizes]]
}
drt::check_drc -output_file $out
foreach rule $made {
    odb::dbTechLayerEolKeepOutRule_destroy $rule
}
puts "keepout probe: M4 keep-outs [expr {$lef_rules + [llength $made]}] during the check,\
    [llength [$m4 getTechLayerEolKeepOutRules]] after, $lef_rules in the LEF"
