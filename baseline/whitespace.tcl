# Whitespace at flagged abutments

set start_odb $::env(BASELINE_START_ODB)
set markers_file $::env(BASELINE_MARKERS)
set results $::env(RESULTS_DIR)
file mkdir $results

# Read the start with its libraries and constraints, so that the clock network can be traced
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $start_odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [file join [file dirname $start_odb] 6_final.sdc]

# Find the clock-tree cells, which drive a net of the clock network
set clock_cells [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
  }
}
puts "whitespace: [dict size $clock_cells] clock-tree cells"

proc fill_master {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

# Keep taps, end caps, fixed, dont-touch and multi-row cells in place
proc movable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return 0 }
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  if {[dict exists $::clock_cells [$inst getName]]} { return 0 }
  return [expr {[$master getHeight] == $::row_height}]
}

# Read the marker list
set markers {}
set stream [open $markers_file]
set header 0
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} { continue }
  set fields [split $line "\t"]
  if {$fields eq {rule x1_um y1_um x2_um y2_um}} { set header 1; continue }
  if {!$header || [llength $fields] != 5} { error "whitespace: cannot read $markers_file: $line" }
  lappend markers $fields
}
close $stream
if {!$header} { error "whitespace: $markers_file has no column line" }
puts "whitespace: [llength $markers] markers in $markers_file"

# Collect the cells of every row, fill included, in order
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box getDY] != $row_height || ![dict exists $rows [$box yMin]]} { continue }
  foreach row [dict get $rows [$box yMin]] {
    lassign $row x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2} {
      dict lappend row_cells $row [list [$box xMin] $inst]
      break
    }
  }
}
dict for {row cells} $row_cells {
  dict set row_cells $row [lmap cell [lsort -integer -index 0 $cells] { lindex $cell 1 }]
}

# Map each marker to the boundary nearest its centre
set dbu [$block getDbUnitsPerMicron]
set boundaries [dict create]
set unmapped 0
set with_fill 0
foreach marker $markers {
  lassign $marker rule x1 y1 x2 y2
  set bx1 [expr {round($x1 * $dbu)}]
  set bx2 [expr {round($x2 * $dbu)}]
  set cx [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set cy [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set best {}
  dict for {row cells} $row_cells {
    lassign $row rx1 ry1 rx2 ry2
    if {$cy < $ry1 || $cy >= $ry2 || $cx < $rx1 || $cx > $rx2} { continue }
    foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
      set edge [[$right getBBox] xMin]
      if {[[$left getBBox] xMax] != $edge || $edge < $bx1 || $edge > $bx2} { continue }
      set distance [expr {abs($edge - $cx)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $left $right] }
    }
  }
  if {$best eq ""} {
    incr unmapped
    puts "whitespace: marker $rule at $x1 $y1 lies on no abutment"
    continue
  }
  lassign $best distance row left right
  if {[fill_master [$left getMaster]] || [fill_master [$right getMaster]]} {
    incr with_fill
    continue
  }
  dict set boundaries "[$left getName] [$right getName]" [list $row $left $right]
}
puts "whitespace: [dict size $boundaries] abutments of two cells, $with_fill with fill left to the refill, $unmapped markers unmapped"

# Drop fill from the row lists
dict for {row cells} $row_cells {
  dict set row_cells $row [lmap inst $cells { if {[fill_master [$inst getMaster]]} continue; set inst }]
}

# Start incremental routing before any edit, because the global router learns its dirty nets from the edits
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental
remove_fillers

# Find the run of abutting cells from one cell up to the next free site
proc chain {cells index step row reserved} {
  set run {}
  lassign $row rx1 ry1 rx2 ry2
  while 1 {
    set inst [lindex $cells $index]
    if {![movable $inst]} { return {} }
    lappend run $inst
    set box [$inst getBBox]
    if {$step > 0} {
      set free [list [$box xMax] [expr {[$box xMax] + $::site_width}]]
      set neighbour [lindex $cells [expr {$index + 1}]]
      set touching [expr {$neighbour ne "" && [[$neighbour getBBox] xMin] < [lindex $free 1]}]
    } else {
      set free [list [expr {[$box xMin] - $::site_width}] [$box xMin]]
      set neighbour [expr {$index > 0 ? [lindex $cells [expr {$index - 1}]] : ""}]
      set touching [expr {$neighbour ne "" && [[$neighbour getBBox] xMax] > [lindex $free 0]}]
    }
    if {[lindex $free 0] < $rx1 || [lindex $free 1] > $rx2} { return {} }
    foreach taken $reserved {
      if {[lindex $free 0] < [lindex $taken 1] && [lindex $free 1] > [lindex $taken 0]} { return {} }
    }
    if {!$touching} { return $run }
    incr index $step
  }
}

# Push the right-hand cell and its run one site right, or else the left-hand cell and its run one site left
set moved [dict create]
set reserved [dict create]
set no_room 0
set apart 0
set order {}
dict for {key boundary} $boundaries {
  lassign $boundary row left right
  lappend order [list [lindex $row 1] [[$right getBBox] xMin] $key]
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
  set key [lindex $entry 2]
  lassign [dict get $boundaries $key] row left right
  set cells [dict get $row_cells $row]
  set taken [expr {[dict exists $reserved $row] ? [dict get $reserved $row] : {}}]
  set edge [[$left getBBox] xMax]
  if {$edge != [[$right getBBox] xMin]} {
    incr apart
    continue
  }
  set step 1
  set run [chain $cells [lsearch -exact $cells $right] 1 $row $taken]
  if {$run eq ""} {
    set step -1
    set run [chain $cells [lsearch -exact $cells $left] -1 $row $taken]
  }
  if {$run eq ""} {
    incr no_room
    puts "whitespace: no free site beside $key"
    continue
  }
  foreach inst $run {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step * $site_width}] $y
    dict set moved [$inst getName] $inst
  }
  set edge [expr {$step > 0 ? $edge : $edge - $site_width}]
  dict lappend reserved $row [list $edge [expr {$edge + $site_width}]]
}
set inserted [expr {[dict size $boundaries] - $no_room - $apart}]
puts "whitespace: $inserted sites inserted, [dict size $moved] cells moved, $no_room abutments without room, $apart already apart"

# Lock every cell that must stay, legalize and refill
# The legalizer moves any PLACED cell, clock-tree cells and taps included, so these are made FIRM for the legalization
# and get their own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [fill_master $master] || [$inst getPlacementStatus] ne "PLACED"} { continue }
  if {![movable $inst]} {
    lappend locked $inst
    $inst setPlacementStatus FIRM
  }
}
puts "whitespace: [llength $locked] clock-tree, tap, end and dont-touch cells locked for the legalization"
set locked_places [lmap inst $locked { list [$inst getLocation] [$inst getOrient] }]
detailed_placement
foreach inst $locked place $locked_places {
  if {[list [$inst getLocation] [$inst getOrient]] ne $place} { error "whitespace: the legalizer moved locked cell [$inst getName]" }
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
check_placement

# Destroy the wires of every net on a moved pin
set nets [dict create]
dict for {name inst} $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "whitespace: [dict size $nets] nets to reroute"

# Remove metal fill, because the detailed router does not see it and would route through it
set metal_fill [llength [$block getFills]]
foreach fill [$block getFills] { odb::dbFill_destroy $fill }

# Reroute
global_route -end_incremental
set route_args [list -output_drc $results/whitespace_route_drc.rpt -verbose 1]
foreach {variable flag} {DETAILED_ROUTE_END_ITERATION -droute_end_iter dbProcessNode -db_process_node OR_SEED -or_seed
  OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend route_args $flag $::env($variable) }
}
detailed_route {*}$route_args

puts "whitespace: detailed route ends with [drt::detailed_route_num_drvs] violations"

# Put metal fill back as the stock flow does
if {$metal_fill > 0} {
  density_fill -rules $::env(FILL_CONFIG)
  puts "whitespace: metal fill redone, [llength [$block getFills]] shapes for $metal_fill"
}

# Connect supplies and write before the rule check, whose whole-die run needs about 25 GB
global_connect
write_db $results/6_final.odb
write_def $results/6_final.def
puts "whitespace: wrote $results/6_final.odb and 6_final.def"

# Check the routing, unless BASELINE_CHECK_DRC is 0: the release chain leaves it to signoff's routing check, because
# the whole-die check needs about 25 GB beside the repair runs
if {[info exists ::env(BASELINE_CHECK_DRC)] && $::env(BASELINE_CHECK_DRC) eq "0"} {
  puts "whitespace: router rule check not run (BASELINE_CHECK_DRC=0)"
} else {
  drt::check_drc -output_file $results/whitespace_check_drc.rpt
  set stream [open $results/whitespace_check_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  puts "whitespace: router rule check finds $violations markers (a bare check also marks its own tile edges)"
}

