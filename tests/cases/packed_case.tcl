# Routed ASAP7 case with placement blockages
# Run as: CASE_SPEC=spec.tcl CASE_OUT=dir openroad -no_init -no_splash -exit tests/cases/packed_case.tcl
# The spec is that of eco_case.tcl with blockages {first_row end_row first_site end_site} added, ends excluded.

# Create the hard placement blockages just before the rows are filled, so that no fill lands under them
rename filler_placement stock_filler_placement
proc filler_placement {args} {
    set block [ord::get_db_block]
    set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
    set step [[[lindex $rows 0] getSite] getWidth]
    set height [[[lindex $rows 0] getSite] getHeight]
    foreach blockage $::blockages {
        lassign $blockage first_row end_row first_site end_site
        lassign [[lindex $rows $first_row] getOrigin] x0 y0
        set box [list [expr {$x0 + $first_site * $step}] $y0 [expr {$x0 + $end_site * $step}] \
                     [expr {$y0 + ($end_row - $first_row) * $height}]]
        odb::dbBlockage_create $block {*}$box
        puts "placement blockage at $box"
    }
    uplevel 1 [list stock_filler_placement {*}$args]
}

source [file join [file dirname [info script]] eco_case.tcl]
