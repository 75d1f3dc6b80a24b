# Small routed ASAP7 case
# Run as: CASE_SPEC=spec.tcl CASE_OUT=dir openroad -no_init -no_splash -exit tests/cases/routed_case.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CASE_OUT)
file mkdir $out

# Read the case: sites, rows, cells {name master row site orient status}, chain and flop
source $::env(CASE_SPEC)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]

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

set lines [list "module routed_case (in, clk, out);" "  input in, clk;" "  output out;"]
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
set channel [open $out/routed_case.v w]
puts $channel [join $lines \n]
close $channel

read_verilog $out/routed_case.v
link_design routed_case

# Make the floorplan
set site_um 0.054
set row_um 0.270
set margin 1.08
set core_x [expr {$margin + $sites * $site_um}]
set core_y [expr {$margin + $rows * $row_um}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x + $margin}] [expr {$core_y + $margin}]] \
    -core_area [list $margin $margin $core_x $core_y]
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Place the cells at their sites
set block [ord::get_db_block]
set row_list [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set to_odb {N R0 FN MY FS MX S R180}
foreach cell [concat $cells [list [concat $flop PLACED]]] {
    lassign $cell name master row site orient status
    set row_object [lindex $row_list $row]
    lassign [$row_object getOrigin] x0 y0
    set row_orient [$row_object getOrient]
    set allowed [expr {$row_orient eq "R0" ? {N FN} : {FS S}}]
    if {$orient ni $allowed} {
        error "$name: $orient in row $row of orientation $row_orient"
    }
    set inst [$block findInst $name]
    $inst setOrient [dict get $to_odb $orient]
    $inst setLocation [expr {$x0 + $site * [$row_object getSpacing]}] $y0
    $inst setPlacementStatus $status
    puts "placed $name $master row $row site $site $orient $status"
}
foreach row_object $row_list {
    puts "row [$row_object getName] [$row_object getOrigin] [$row_object getOrient] sites [$row_object getSiteCount]"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

# Route
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route
detailed_route -verbose 0

write_db $out/start.odb
write_def $out/start.def
puts "routed case written to $out/start.odb"
