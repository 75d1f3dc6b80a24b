# Clock tree repair

set block [ord::get_db_block]

# Find the nets of a tree that drive registers, below its root net
proc linkctl_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet -of_objects [get_cells -quiet [$inst getName]]] 0]
            if {$cell ne "" && [$cell is_buffer] && [string match clk* [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } else {
                set drives_sinks 1
            }
        }
        if {$drives_sinks} { lappend leaves $net }
    }
    return $leaves
}

# Hang the SRAMs on the register tree
# Each SRAM gets a buffer of the leaf buffers' kind, fed from the net that feeds the leaf buffer nearest to it, so
# that its clock pin sits at the depth of the flip-flops.
foreach entry $::linkctl_sram_clocks {
    lassign $entry sram_pin root_name
    set root [$block findNet $root_name]
    set sram [$sram_pin getInst]
    lassign [$sram_pin getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf [linkctl_leaf_nets $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || $leaf eq $root || [string match clkbuf_sram_* [[$driver getInst] getName]]} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $driver] }
    }
    if {$nearest eq ""} {
        $sram_pin connect $root
        puts "linkctl: [$sram getName] back on $root_name, which has no leaf buffer"
        continue
    }
    set leaf_buffer [[lindex $nearest 1] getInst]
    set feed ""
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
    }
    set name "clkbuf_sram_[regsub -all {[^A-Za-z0-9_]} [$sram getName] _]"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $feed }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $sram_pin connect $net
    set outline [$sram getBBox]
    set margin [$block getDbUnitsPerMicron]
    if {$pin_x < ([$outline xMin] + [$outline xMax]) / 2} {
        set x [expr {[$outline xMin] - $margin}]
    } else {
        set x [expr {[$outline xMax] + $margin}]
    }
    $buffer setLocation $x [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "linkctl: [$sram getName] clocked by $name from [$feed getName], beside [$leaf_buffer getName]"
}

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(LINKCTL_SDC)

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose

# Report what repair left
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
