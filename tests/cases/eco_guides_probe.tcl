# Place, access points and guides of one pin
# Run as: GUIDES_PROBE_ARGS="DB INSTANCE PIN OUT" openroad -no_init -no_splash -exit eco_guides_probe.tcl

lassign $::env(GUIDES_PROBE_ARGS) in instance pin out
read_db $in
set block [ord::get_db_block]
set inst [$block findInst $instance]
if {$inst eq "NULL"} {
    error "no instance $instance in $in"
}
set iterm [$inst findITerm $pin]
if {$iterm eq "NULL"} {
    error "no pin $pin on $instance"
}

# Write the cell's place and the pin's box
lassign [$inst getLocation] x y
set lines [list [list inst $instance [$inst getOrient] $x $y]]
set box [$iterm getBBox]
lappend lines [list pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

# Write the stored access points, which are kept relative to the cell's origin
foreach point [$iterm getPrefAccessPoints] {
    lassign [$point getPoint] point_x point_y
    lappend lines [list access [expr {$x + $point_x}] [expr {$y + $point_y}]]
}

# Write the net's guides and whether it has a wire
set net [$iterm getNet]
foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend lines [list guide [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]]
}
lappend lines [list net [$net getName] [expr {[$net getWire] ne "NULL"}]]

set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts "probed $instance/$pin of $in"
