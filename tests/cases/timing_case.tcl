# Routed case with one critical path
# Run as: CASE_OUT=dir openroad -no_init -no_splash -exit tests/cases/timing_case.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CASE_OUT)
file mkdir $out

# Cells as {name master row site orient connections}
# The constraint makes in_a, launch, relay, capture, out_a the critical path. The cell side loads the
# launch net but times only to out_b, which has time to spare, and the cell free abuts side in a pair
# that the deck flags.
set sites 70
set rows 6
set cells {
    {launch  BUFx2_ASAP7_75t_R    2 10 N {A in_a Y n1}}
    {relay   BUFx2_ASAP7_75t_R    2 30 N {A n1 Y n2}}
    {capture BUFx2_ASAP7_75t_R    2 50 N {A n2 Y out_a}}
    {side    OAI22xp5_ASAP7_75t_R 4 30 N {A1 n1 A2 in_b B1 in_b B2 in_b Y n3}}
    {free    NOR2x1_ASAP7_75t_R   4 36 N {A n3 B in_b Y out_b}}
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Write the netlist
set ports {in_a in_b out_a out_b}
set lines [list "module timing_case ([join $ports {, }]);" "  input in_a, in_b;" "  output out_a, out_b;"]
set wires {}
foreach cell $cells {
    foreach {pin net} [lindex $cell 5] {
        if {$net ni $ports && $net ni $wires} {
            lappend wires $net
        }
    }
}
foreach net $wires {
    lappend lines "  wire $net;"
}
foreach cell $cells {
    lassign $cell name master row site orient connections
    set pins [lmap {pin net} $connections {string cat . $pin ( $net )}]
    lappend lines "  $master $name ([join $pins {, }]);"
}
lappend lines endmodule
set channel [open $out/timing_case.v w]
puts $channel [join $lines \n]
close $channel

read_verilog $out/timing_case.v
link_design timing_case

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
foreach cell $cells {
    lassign $cell name master row site orient
    set row_object [lindex $row_list $row]
    lassign [$row_object getOrigin] x0 y0
    set allowed [expr {[$row_object getOrient] eq "R0" ? {N FN} : {FS S}}]
    if {$orient ni $allowed} {
        error "$name: $orient in row $row of orientation [$row_object getOrient]"
    }
    set inst [$block findInst $name]
    $inst setOrient [dict get $to_odb $orient]
    $inst setLocation [expr {$x0 + $site * [$row_object getSpacing]}] $y0
    $inst setPlacementStatus PLACED
    puts "placed $name $master row $row site $site $orient"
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
puts "timing case written to $out/start.odb"
