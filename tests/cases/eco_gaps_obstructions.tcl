# Routing obstructions of a database
# Run as: OBSTRUCTION_ARGS="DB OUT" openroad -no_init -no_splash -exit tests/cases/eco_gaps_obstructions.tcl

lassign $::env(OBSTRUCTION_ARGS) in out
read_db $in
set block [ord::get_db_block]

# List each obstruction as its layer and box
set lines {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend lines [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channel [open $out w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "[llength $lines] obstructions in $in"
