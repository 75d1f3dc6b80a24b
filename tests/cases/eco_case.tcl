# Routed ASAP7 case with blockages
# Run as: CASE_SPEC=spec.tcl CASE_OUT=dir openroad -no_init -no_splash -exit tests/cases/eco_case.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CASE_OUT)
file mkdir $out

# Read the case: sites, rows, cells {name master row site orient status}, chain, flop and
# obstructions {instance layers x1 y1 x2 y2}
source $::env(CASE_SPEC)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set_thread_count 3
set db [ord::get_db]
set tech [$db getTech]

# Write the netlist
proc pins {master_name direction} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

set lines [list "module eco_case (in, clk, out);" "  input in, clk;" "  output out;"]
set net in
set index 0
foreach name $chain {
    set master [lindex [lsearch -index 0 -inline $cells $name] 1]
    set connections {}
    foreach pin [pins $master INPUT] {
        lappend connections ".$pin\($net\)"
    }
    set outputs [pins $master OUTPUT]
    if {[llength $outputs] != 1} {
        error "$master has [llength $outputs] outputs"
    }
    set net n[incr index]
    lappend lines "  wire $net;"
    lappend connections ".[lindex $outputs 0]\($net\)"
    lappend lines "  $master $name ([join $connections {, }]);"
}
lassign $flop flop_name flop_master
lappend lines "  $flop_master $flop_name (.CLK(clk), .D($net), .QN(out));"
foreach cell $cells {
    lassign $cell name master
    if {$name ni $chain} {
        lappend lines "  $master $name ();"
    }
}
lappend lines "endmodule"
set channel [open $out/eco_case.v w]
puts $channel [join $lines \n]
close $channel

read_verilog $out/eco_case.v
link_design eco_case

# Make a small floorplan routed on M2 to M4 only, because a detailed route that cannot finish
# runs all its iterations, and their time grows with the die and the number of layers
set site_um 0.054
set row_um 0.270
set margin 0.54
set core_x [expr {$margin + $sites * $site_um}]
set core_y [expr {$margin + $rows * $row_um}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x + $margin}] [expr {$core_y + $margin}]] \
    -core_area [list $margin $margin $core_x $core_y]
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M3

# Place the cells at their sites
set block [ord::get_db_block]
set row_list [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set to_odb {N R0 FN MY FS MX S R180}
foreach cell [concat $cells [list [concat $flop PLACED]]] {
    lassign $cell name master row site orient status
    set row_object [lindex $row_list $row]
    lassign [$row_object getOrigin] x0 y0
    set allowed [expr {[$row_object getOrient] eq "R0" ? {N FN} : {FS S}}]
    if {$orient ni $allowed} {
        error "$name: $orient in row $row of orientation [$row_object getOrient]"
    }
    set inst [$block findInst $name]
    $inst setOrient [dict get $to_odb $orient]
    $inst setLocation [expr {$x0 + $site * [$row_object getSpacing]}] $y0
    $inst setPlacementStatus $status
    puts "placed $name $master row $row site $site $orient $status"
}

# Block routing layers over boxes given from an instance's origin
foreach obstruction $obstructions {
    lassign $obstruction name layers x1 y1 x2 y2
    lassign [[$block findInst $name] getLocation] x0 y0
    set box [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    foreach layer_name $layers {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box
    }
    puts "obstruction on $layers at $box beside $name"
}

# Connect supplies and fill the rows
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

# Route
set_routing_layers -signal M2-M4 -clock M2-M4
set_global_routing_layer_adjustment M2-M4 0.25
global_route
detailed_route -output_drc $out/start.drc.rpt -verbose 0

# Refuse a start that the blockages already spoil
set channel [open $out/start.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
    error "the start has $violations router violations, see $out/start.drc.rpt"
}

write_db $out/start.odb
write_def $out/start.def
puts "routed case written to $out/start.odb"
