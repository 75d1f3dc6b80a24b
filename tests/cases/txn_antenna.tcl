# Routed IHP SG13G2 case for the round transaction tests
# Run as: CASE_SPEC=spec.tcl CASE_OUT=dir openroad -no_init -no_splash -exit tests/cases/txn_antenna.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(CASE_OUT)
file mkdir $out

# Read the case: sites, rows, cells {name master row site orient ?status?}, nets {name pins}, where a pin without a
# slash is a port, and obstructions, fences and cuts {layer x1 y1 x2 y2} in um
set fences {}
set cuts {}
source $::env(CASE_SPEC)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Write the netlist
set ports {}
set declarations {}
foreach {net pins} $nets {
    set port [lsearch -inline -not -glob $pins */*]
    if {$port eq ""} {
        lappend declarations "  wire $net;"
    } else {
        lappend ports $port
        set driven [expr {[lsearch -glob $pins */Y] >= 0 || [lsearch -glob $pins */L_*] >= 0}]
        lappend declarations "  [expr {$driven ? "output" : "input"}] $port;"
        lappend net_ports $net $port
    }
}
set lines [list "module txn_antenna ([join $ports {, }]);" {*}$declarations]
foreach cell $cells {
    lassign $cell name master
    set connections {}
    foreach {net pins} $nets {
        foreach pin $pins {
            lassign [split $pin /] instance term
            if {$instance eq $name} {
                set wire [expr {[info exists net_ports] && [dict exists $net_ports $net] ? [dict get $net_ports $net] : $net}]
                lappend connections ".$term\($wire\)"
            }
        }
    }
    lappend lines "  $master $name ([join $connections {, }]);"
}
lappend lines "endmodule"
set channel [open $out/txn_antenna.v w]
puts $channel [join $lines \n]
close $channel

read_verilog $out/txn_antenna.v
link_design txn_antenna

# Make the floorplan, one row of margin around the core
set site_um 0.48
set row_um 3.78
set margin 3.84
set core_x [expr {$margin + $sites * $site_um}]
set core_y [expr {$margin + $rows * $row_um}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_x + $margin}] [expr {$core_y + $margin}]] \
    -core_area [list $margin $margin $core_x $core_y]
source $platform/make_tracks.tcl

# Place the cells at their sites
set block [ord::get_db_block]
set row_list [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set to_odb {N R0 FN MY FS MX S R180}
foreach cell $cells {
    lassign $cell name master row site orient status
    if {$status eq ""} {
        set status PLACED
    }
    set row_object [lindex $row_list $row]
    lassign [$row_object getOrigin] x0 y0
    set inst [$block findInst $name]
    $inst setOrient [dict get $to_odb $orient]
    $inst setLocation [expr {$x0 + $site * [$row_object getSpacing]}] $y0
    $inst setPlacementStatus $status
    puts "placed $name $master row $row site $site $orient"
}

# Block the routing layers
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
foreach obstruction $obstructions {
    lassign $obstruction layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
}

if {[llength $ports]} {
    place_pins -hor_layers Metal3 -ver_layers Metal2
}

# Raise the fences, which keep the start's wires off some layers and come down once it is routed
set fence_objects {}
foreach fence $fences {
    lassign $fence layer x1 y1 x2 y2
    lappend fence_objects [odb::dbObstruction_create $block [$tech findLayer $layer] \
        {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Route
set_routing_layers -signal Metal2-Metal4
global_route
detailed_route -verbose 0 -output_drc $out/route.drc.rpt
puts "router violations: [regexp -all -line {^violation type} [read [open $out/route.drc.rpt]]]"
foreach fence $fence_objects {
    odb::dbObstruction_destroy $fence
}

# Add the cuts, which lie over the start's wires, so that a net that the ECO reroutes must leave that layer
foreach cut $cuts {
    lassign $cut layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
}

write_db $out/start.odb
write_def $out/start.def
check_antennas -report_file $out/antenna.rpt
puts "transaction case written to $out/start.odb"
