# SRAM placement

# Place the SRAMs in two rows, along the bottom and the top edge of the core. Their pins are all on the left edge, so
# each SRAM has a channel of rows on its left that takes its pin wiring and hold buffers. The top row is filled from
# the right, so that the replay buffer's SRAMs of both rows stand together at the right end.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set sorted {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sorted [$inst getName] }
}
set sorted [lsort -dictionary $sorted]
set bottom_count [expr {([llength $sorted] + 1) / 2}]
set width [[[$block findInst [lindex $sorted 0]] getMaster] getWidth]
set height [[[$block findInst [lindex $sorted 0]] getMaster] getHeight]

# Channel width: LINKCTL_SRAM_CHANNEL, or what the core leaves
# A channel must keep 2 um of rows between the row halos, or the queues' flip-flops do not fit in it.
set channel [expr {min(round($::env(LINKCTL_SRAM_CHANNEL) * $dbu),
                       ([$core dx] - $bottom_count * $width) / $bottom_count)}]
set rows_halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
if {$channel - 2 * $rows_halo < 2 * $dbu} {
    error "the core is too narrow for $bottom_count SRAMs side by side with channels of at least 2 um of rows"
}

set index 0
foreach name $sorted {
    if {$index < $bottom_count} {
        set x [expr {[$core xMin] + $channel + $index * ($width + $channel)}]
        set y [$core yMin]
        set orientation R0
    } else {
        set from_right [expr {$index - $bottom_count}]
        set x [expr {[$core xMin] + $channel + ($bottom_count - 1 - $from_right) * ($width + $channel)}]
        set y [expr {[$core yMax] - $height}]
        set orientation MX
    }
    place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orientation
    incr index
}
