# Routed case for the round transaction tests
# Run as: CASE_SPEC=spec.tcl CASE_OUT=dir openroad -no_init -no_splash -exit tests/cases/txn_case.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CASE_OUT)
file mkdir $out

# Read the case: sites, rows, inputs, outputs, cells {name master row site orient status connections},
# and fences, walls and cuts {layers x1 y1 x2 y2} in DBU from the core origin
set fences {}
set walls {}
set cuts {}
source $::env(CASE_SPEC)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set_thread_count 3
set tech [[ord::get_db] getTech]

# Write the netlist
set ports [concat $inputs $outputs]
set lines [list "module txn_case ([join $ports {, }]);" "  input [join $inputs {, }];" \
               "  output [join $outputs {, }];"]
set wires {}
foreach cell $cells {
    foreach {pin net} [lindex $cell 6] {
        if {$net ni $ports && $net ni $wires} {
            lappend wires $net
            lappend lines "  wire $net;"
        }
    }
}
foreach cell $cells {
    lassign $cell name master row site orient status connections
    set pins [lmap {pin net} $connections {string cat . $pin ( $net )}]
    lappend lines "  $master $name ([join $pins {, }]);"
}
lappend lines endmodule
set channel [open $out/txn_case.v w]
puts $channel [join $lines \n]
close $channel

read_verilog $out/txn_case.v
link_design txn_case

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

# Place the cells at their sites
set block [ord::get_db_block]
set row_list [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set to_odb {N R0 FN MY FS MX S R180}
foreach cell $cells {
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

# Place the pins after the cells, so that each lands near the cells on its net
place_pins -hor_layers M4 -ver_layers M5

# Connect supplies and fill the rows
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

# Raise the fences, which keep the start's wires off some layers and come down once it is routed
lassign [[lindex $row_list 0] getOrigin] core_x0 core_y0
set fence_objects {}
foreach fence $fences {
    lassign $fence layers x1 y1 x2 y2
    foreach layer_name $layers {
        lappend fence_objects [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}] [expr {$core_x0 + $x2}] [expr {$core_y0 + $y2}]]
    }
    puts "fence on $layers at $x1 $y1 $x2 $y2"
}

# Route
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route
detailed_route -output_drc $out/start.drc.rpt -verbose 0
foreach fence $fence_objects {
    odb::dbObstruction_destroy $fence
}

# Refuse a start that the router could not finish
set channel [open $out/start.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
    error "the start has $violations router violations, see $out/start.drc.rpt"
}

# Add the walls after the route, so that only a net that the ECO reroutes must go around them
foreach wall $walls {
    lassign $wall layers x1 y1 x2 y2
    set box [list [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}] [expr {$core_x0 + $x2}] [expr {$core_y0 + $y2}]]
    lassign $box left bottom right top

    # Refuse a wall that a routed wire crosses, by every segment's span with a margin for its width
    set margin_dbu 40
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
                if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                    set previous {}
                }
                continue
            }
            lassign [$decoder getPoint] x y
            set span [expr {$previous eq "" ? [list $x $y $x $y] : [list \
                [expr {min($x, [lindex $previous 0])}] [expr {min($y, [lindex $previous 1])}] \
                [expr {max($x, [lindex $previous 0])}] [expr {max($y, [lindex $previous 1])}]]}]
            lassign $span span_x1 span_y1 span_x2 span_y2
            if {$span_x1 - $margin_dbu < $right && $span_x2 + $margin_dbu > $left
                    && $span_y1 - $margin_dbu < $top && $span_y2 + $margin_dbu > $bottom} {
                error "net [$net getName] is routed across the wall at $box"
            }
            set previous [list $x $y]
        }
    }
    foreach layer_name $layers {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box
    }
    puts "wall on $layers at $box"
}

# Add the cuts, which may lie over the start's wires, so that a net the ECO reroutes must leave those layers
foreach cut $cuts {
    lassign $cut layers x1 y1 x2 y2
    foreach layer_name $layers {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}] [expr {$core_x0 + $x2}] [expr {$core_y0 + $y2}]
    }
    puts "cut on $layers at $x1 $y1 $x2 $y2"
}

write_db $out/start.odb
puts "transaction case written to $out/start.odb"
