# Incremental ECO

namespace eval abutfix::eco {}

# Run one batch in a child session, splitting it when the router stops
# A group holds one window's moves {name orient x y start_orient start_x
# start_y}, removes and inserts {name master orient x y}. Groups that the
# router stopped on alone come back under dropped.
proc abutfix::eco::run {config in_db groups work label args} {
    set options [dict merge [dict create extra_nets {} takeback 1 split 1] $args]
    file mkdir $work
    set result [Attempt $config $in_db $groups $work $label $options]
    if {[dict get $result status] ne "stopped" || ![dict get $options split]} {
        dict set result dropped {}
        return $result
    }

    # Split on a router stop, and route each half in turn
    if {[llength $groups] < 2} {
        abutfix::note "$label: the router stopped on a single window; it is left out"
        return [dict create status empty db $in_db def "" applied {} taken_back {} violations 0 violations_left 0 \
                    dropped [lmap group $groups {dict get $group id}] steps {} iterations {} rerouted 0 nets {}]
    }
    set half [expr {[llength $groups] / 2}]
    abutfix::note "$label: the router stopped; splitting [llength $groups] windows in two"
    set first [run $config $in_db [lrange $groups 0 [expr {$half - 1}]] $work ${label}a {*}$options]
    set middle [expr {[dict get $first status] eq "empty" ? $in_db : [dict get $first db]}]
    set second [run $config $middle [lrange $groups $half end] $work ${label}b {*}$options]
    if {[dict get $second status] eq "empty"} {
        set second [dict merge $second [dict create db $middle def [dict get $first def]]]
        if {[dict get $first status] eq "empty"} {
            return [dict merge $second [dict create dropped [concat [dict get $first dropped] [dict get $second dropped]]]]
        }
        dict set second status [dict get $first status]
        dict set second violations_left [dict get $first violations_left]
    }
    foreach key {applied taken_back dropped steps iterations nets} {
        dict set second $key [concat [dict get $first $key] [dict get $second $key]]
    }
    foreach key {violations rerouted} {
        dict set second $key [expr {[dict get $first $key] + [dict get $second $key]}]
    }
    return $second
}

proc abutfix::eco::Attempt {config in_db groups work label options} {
    set prefix [file join $work $label]
    set job [dict create in_db $in_db out_db $prefix.odb out_def $prefix.def prefix $prefix \
                 groups $groups extra_nets [dict get $options extra_nets] takeback [dict get $options takeback] \
                 min_layer [dict get $config min_layer] max_layer [dict get $config max_layer] \
                 metal_fill_rules [dict get $config metal_fill_rules] threads [abutfix::threads]]
    foreach key {droute_end_iter neighbour_halo_um} {
        dict set job $key [expr {[dict exists $config $key] ? [dict get $config $key] : ""}]
    }
    abutfix::write_job $prefix.job $job
    set nets_note [expr {[llength [dict get $options extra_nets]] ? ", [llength [dict get $options extra_nets]] nets" : ""}]
    abutfix::note "$label: ECO of [llength $groups] windows$nets_note"
    set statuses [abutfix::run_jobs [list [list "ECO $label" [abutfix::child _eco $prefix.job] $prefix.log]] 1]
    if {![file exists $prefix.result]} {
        abutfix::note "$label: the ECO session ended with status [dict get $statuses "ECO $label"] and no result"
        return [dict create status stopped violations 0 violations_left 0 applied {} taken_back {} rerouted 0 nets {} \
                    steps {} iterations [Iterations $prefix.log] db "" def "" \
                    message "session ended with status [dict get $statuses "ECO $label"]; see $prefix.log"]
    }
    set result [abutfix::read_job $prefix.result]
    dict set result db $prefix.odb
    dict set result def $prefix.def
    dict set result iterations [Iterations $prefix.log]
    abutfix::note "$label: [dict get $result status], [dict get $result violations] router violations after the\
        first route, [dict get $result violations_left] left"
    foreach {step seconds} [dict get $result steps] {
        abutfix::note "$label: $step $seconds s"
    }
    foreach counts [dict get $result iterations] {
        abutfix::note "$label: router violations by iteration [join $counts { }]"
    }
    return $result
}

# Router violations after each iteration, one list for each detailed route in a session log
proc abutfix::eco::Iterations {log} {
    if {![file exists $log]} {
        return {}
    }
    set channel [open $log]
    set routes {}
    set counts {}
    set inside 0
    foreach line [split [read $channel] \n] {
        if {[string match "abutfix: detailed route of *" $line]} {
            if {$inside} {
                lappend routes $counts
            }
            set counts {}
            set inside 1
        } elseif {$inside && [regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> count]} {
            lappend counts $count
        }
    }
    close $channel
    if {$inside} {
        lappend routes $counts
    }
    return $routes
}

# Step times in the order they ran, summed where a step ran more than once
proc abutfix::eco::step_totals {steps} {
    set totals [dict create]
    foreach {step seconds} $steps {
        set old [expr {[dict exists $totals $step] ? [dict get $totals $step] : 0}]
        dict set totals $step [format %.1f [expr {$old + $seconds}]]
    }
    return $totals
}

# Rerouted nets, one a line
proc abutfix::eco::write_nets {path nets} {
    set channel [open $path w]
    puts $channel "# abutfix rerouted nets"
    foreach name [lsort -unique $nets] {
        puts $channel $name
    }
    close $channel
}

proc abutfix::eco::read_nets {path} {
    if {![file isfile $path]} {
        abutfix::fail "net list $path does not exist"
    }
    set channel [open $path]
    set nets {}
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength [split $line]] != 1} {
            close $channel
            abutfix::fail "net list $path line $number: expected one net name"
        }
        lappend nets $line
    }
    close $channel
    return $nets
}

# Child session
proc abutfix::eco::child_main {job_path} {
    set job [abutfix::read_job $job_path]
    set prefix [dict get $job prefix]
    set steps {}
    set_thread_count [dict get $job threads]
    set result [dict create status stopped violations 0 violations_left 0 applied {} taken_back {} rerouted 0 nets {} \
                    message ""]

    read_db [dict get $job in_db]
    set block [ord::get_db_block]
    set tech [[$block getDataBase] getTech]
    set min_layer [dict get $job min_layer]
    set max_layer [dict get $job max_layer]
    set_routing_layers -signal $min_layer-$max_layer
    if {[$block getMinLayerForClock] > 0} {
        set clock_bottom [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
        set_routing_layers -clock $clock_bottom-$max_layer
    }
    set groups [dict get $job groups]
    set route_options [dict create report $prefix.drc.rpt end_iter [dict get $job droute_end_iter]]

    # Remove metal fill, because the detailed router does not see it and would route through it
    set metal_fill [llength [$block getFills]]
    if {$metal_fill > 0 && [dict get $job metal_fill_rules] eq ""} {
        dict set result status placement
        dict set result message "the database has $metal_fill metal fill shapes and the configuration gives no metal_fill_rules"
        abutfix::write_job $prefix.result [dict set result steps $steps]
        return
    }
    abutfix::timed seconds {
        foreach fill [$block getFills] {
            odb::dbFill_destroy $fill
        }
    }
    lappend steps metal_fill_remove $seconds

    # Find the neighbours of the edits
    set halo [Halo $block [dict get $job neighbour_halo_um]]
    set neighbours {}
    if {$halo >= 0} {
        abutfix::timed seconds {
            set neighbours [neighbours $block [outlines $block $groups] $halo $min_layer]
        }
        lappend steps neighbours $seconds
    }

    # Start incremental global routing before any edit, so that it sees every move
    abutfix::timed seconds {
        global_route -start_incremental
        set nets [Edit $block $groups forward]
    }
    lappend steps edit $seconds

    # Check placement
    abutfix::timed seconds {
        set failed [catch {check_placement -verbose -report_file_name $prefix.placement.rpt} message]
    }
    lappend steps placement $seconds
    if {$failed} {
        dict set result status placement
        dict set result message $message
        abutfix::write_job $prefix.result [dict set result steps $steps]
        return
    }

    # Reroute the nets on moved pins and their neighbours
    set nets [lsort -unique [concat $nets [dict get $job extra_nets] $neighbours]]
    puts "abutfix: rerouting [llength $nets] nets, [llength $neighbours] of them neighbours of an edit"
    dict set result rerouted [llength $nets]
    dict set result nets $nets
    if {[catch {Route $block $nets [dict set route_options moved [Moved $groups]]} route_steps]} {
        dict set result message $route_steps
        abutfix::write_job $prefix.result [dict set result steps $steps]
        return
    }
    set steps [concat $steps $route_steps]
    set markers [Markers $prefix.drc.rpt]
    dict set result violations [llength $markers]

    # Take back windows near a router violation and route their nets again
    set applied [lmap group $groups {dict get $group id}]
    set taken_back {}
    set pass 0
    while {[llength $markers] > 0 && [dict get $job takeback] && $pass < 2} {
        incr pass
        set guilty [Near $block $groups $applied $markers $pass]
        if {[llength $guilty] == 0} {
            break
        }
        puts "abutfix: taking back [llength $guilty] windows near [llength $markers] router violations"
        set back_start [abutfix::now]
        set back_groups [lmap group $groups {expr {[dict get $group id] in $guilty ? $group : [continue]}}]
        set back_neighbours [neighbours $block [outlines $block $back_groups] $halo $min_layer]
        global_route -start_incremental
        set back_nets [Edit $block $back_groups backward]
        if {[catch {check_placement -verbose -report_file_name $prefix.placement_back.rpt} message]} {
            dict set result status placement
            dict set result message $message
            abutfix::write_job $prefix.result [dict set result steps $steps]
            return
        }
        set back_nets [lsort -unique [concat $back_nets $back_neighbours]]
        dict set route_options moved [Moved $back_groups]
        dict set route_options whole_die_access 1
        if {[catch {Route $block $back_nets [dict set route_options report $prefix.drc_back$pass.rpt]} message]} {
            dict set result message $message
            abutfix::write_job $prefix.result [dict set result steps $steps]
            return
        }
        lappend steps takeback$pass [format %.1f [expr {[abutfix::now] - $back_start}]]
        set applied [lmap id $applied {expr {$id in $guilty ? [continue] : $id}}]
        set taken_back [concat $taken_back $guilty]
        set markers [Markers $prefix.drc_back$pass.rpt]
    }
    dict set result violations_left [llength $markers]
    dict set result applied $applied
    dict set result taken_back $taken_back

    # Put metal fill back with the stock flow's rules
    if {$metal_fill > 0} {
        abutfix::timed seconds {
            density_fill -rules [dict get $job metal_fill_rules]
        }
        lappend steps metal_fill $seconds
        puts "abutfix: metal fill redone, [llength [$block getFills]] shapes for $metal_fill"
    }

    # Connect supplies and write
    abutfix::timed seconds {
        global_connect
        write_db [dict get $job out_db]
        write_def [dict get $job out_def]
    }
    lappend steps write $seconds
    dict set result status [expr {[llength $markers] ? "violations" : "clean"}]
    abutfix::write_job $prefix.result [dict set result steps $steps]
}

# Apply groups forward or take them back; returns the nets on moved pins
proc abutfix::eco::Edit {block groups direction} {
    set db [$block getDataBase]
    set nets {}
    foreach group $groups {
        set removes [dict get $group removes]
        set inserts [dict get $group inserts]
        if {$direction eq "backward"} {
            lassign [list $inserts $removes] removes inserts
        }

        # Remove fill
        foreach fill $removes {
            set inst [$block findInst [lindex $fill 0]]
            if {$inst eq "NULL"} {
                error "fill instance [lindex $fill 0] is not in the database"
            }
            odb::dbInst_destroy $inst
        }

        # Move cells
        foreach move [dict get $group moves] {
            lassign $move name orient x y start_orient start_x start_y
            if {$direction eq "backward"} {
                lassign [list $start_orient $start_x $start_y] orient x y
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "instance $name is not in the database"
            }
            $inst setOrient [abutfix::layout::odb_orient $orient]
            $inst setLocation $x $y
            set nets [concat $nets [abutfix::layout::cell_nets $inst]]
        }

        # Place fill
        foreach fill $inserts {
            lassign $fill name master_name orient x y
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "fill master $master_name is not in the database's libraries"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [abutfix::layout::odb_orient $orient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    return [lsort -unique $nets]
}

# Destroy the nets' wires and route them again; returns the steps' seconds
proc abutfix::eco::Route {block nets options} {
    set steps {}
    abutfix::timed seconds {
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    lappend steps destroy $seconds

    # Clear the stored access points of the moved cells' pins
    # Those of a flipped cell still describe its old orientation, so the global router would see no change on its
    # nets. Without them it reads the pins from the cell's layout, and the detailed router analyses only their access
    # again. A whole-die pin_access instead changed the access of unmoved cells too, and the router then reshaped
    # their nets.
    # A take-back analyses the whole die again and routes on those points, because with the moved cells' points
    # cleared alone the router left the violation that caused it in place.
    set whole_die [dict exists $options whole_die_access]
    abutfix::timed seconds {
        if {$whole_die} {
            pin_access
        } else {
            foreach name [dict get $options moved] {
                set inst [$block findInst $name]
                if {$inst ne "NULL"} {
                    foreach iterm [$inst getITerms] {
                        $iterm clearPrefAccessPoints
                    }
                }
            }
        }
    }
    lappend steps pin_access $seconds
    set placement [Placement $block]
    abutfix::timed seconds {
        global_route -end_incremental
    }
    lappend steps global_route $seconds

    # Stop if the global router placed any cell again
    # Incremental global routing can run a detailed placement of its own, which was seen to set mirrored cells back to
    # their row's orientation without an error, so the database would no longer match the change list.
    Unmoved $block $placement

    # Every pin of a rerouted net must lie in one of its new guides
    set start [abutfix::now]
    set misses [Misses $block $nets]
    if {[llength $misses] > 0} {
        Reguide $block $misses [dict get $options moved]
        Unmoved $block $placement
        set misses [Misses $block $nets]
    }
    foreach miss $misses {
        puts "abutfix: pin [lindex $miss 1] of net [lindex $miss 0] lies outside its guides"
    }
    if {[llength $misses] > 0} {
        error "incremental global routing left [llength $misses] pins outside their nets' guides"
    }
    puts "abutfix: guides of [llength $nets] nets cover their pins"
    lappend steps guide_check [format %.1f [expr {[abutfix::now] - $start}]]

    # Cap the iterations, so that an unroutable move is taken back early rather than after the router's own limit
    puts "abutfix: detailed route of [llength $nets] nets"
    set route_options [list -output_drc [dict get $options report] -verbose 1]
    if {$whole_die} {
        lappend route_options -no_pin_access
    }
    if {[dict get $options end_iter] ne ""} {
        lappend route_options -droute_end_iter [dict get $options end_iter]
    }
    abutfix::timed seconds {
        detailed_route {*}$route_options
    }
    lappend steps detailed_route $seconds
    return $steps
}

# Place and orientation of every cell, by name
proc abutfix::eco::Placement {block} {
    set placement [dict create]
    foreach inst [$block getInsts] {
        dict set placement [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $placement
}

# Stop if any cell's place or orientation differs from a saved placement
proc abutfix::eco::Unmoved {block placement} {
    set displaced {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $placement $name]} {
            lappend displaced "$name (new) -> $now"
        } elseif {[dict get $placement $name] ne $now} {
            lappend displaced "$name [dict get $placement $name] -> $now"
        }
    }
    if {[llength $displaced] > 0} {
        error "incremental global routing moved or flipped [llength $displaced] cells: [join [lrange $displaced 0 9] {, }]"
    }
}

# Pins of the nets that lie outside every guide of their net, as {net pin}
proc abutfix::eco::Misses {block nets} {
    set misses {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            set inside 0
            foreach guide $guides {
                lassign $guide gx1 gy1 gx2 gy2
                if {$gx1 <= $x2 && $gx2 >= $x1 && $gy1 <= $y2 && $gy2 >= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend misses [list $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $misses
}

# Route globally again the nets of the moved cells on nets with a pin outside their guides
# The global router redoes a net only if a pin changed grid cell, and it compares the cell of the
# pin's stored access point at the start with that of the pin's middle after the edit. A pin whose
# access point lay beyond its guides can thus move into that cell and keep the old guides. Each
# such cell is therefore shifted clear of its grid cells before incremental routing starts and put
# back after. Only moved cells are shifted, because the router destroys the wires of every net of
# a shifted cell.
proc abutfix::eco::Reguide {block misses moved} {
    set names {}
    foreach miss $misses {
        foreach iterm [[$block findNet [lindex $miss 0]] getITerms] {
            set name [[$iterm getInst] getName]
            if {$name in $moved} {
                lappend names $name
            }
        }
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
        return
    }
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "the database has no global routing grid"
    }
    set rows [lsort -integer [$grid getGridY]]
    set columns [lsort -integer [$grid getGridX]]
    set die [$block getDieArea]

    # Shift each cell off its grid rows, or else off its grid columns
    set places {}
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set clear_y [Clear $rows $y [$master getHeight] [$die yMin] [$die yMax]]
        set clear_x [Clear $columns $x [$master getWidth] [$die xMin] [$die xMax]]
        if {$clear_y ne ""} {
            $inst setLocation $x $clear_y
        } elseif {$clear_x ne ""} {
            $inst setLocation $clear_x $y
        } else {
            error "cell $name covers every global routing row and column that it could move to"
        }
        lappend places $inst $x $y
    }
    puts "abutfix: [llength $misses] pins outside their guides; routing the nets of [llength $names] moved cells\
        globally again: [join $names { }]"
    global_route -start_incremental
    foreach {inst x y} $places {
        $inst setLocation $x $y
    }
    global_route -end_incremental
}

# Place along one axis at which a span of SIZE from LOW shares no grid cell with its old place, or ""
# Grid cells are numbered by the last grid line at or below a point, and a point below the first
# line counts in the first cell, so a place below the span must end on a line after the first.
proc abutfix::eco::Clear {lines low size minimum maximum} {
    set first [lsearch -bisect -integer $lines $low]
    set last [lsearch -bisect -integer $lines [expr {$low + $size}]]
    if {$first > 0 && [lindex $lines $first] - $size >= $minimum} {
        return [expr {[lindex $lines $first] - $size}]
    }
    if {$last + 1 < [llength $lines] && [lindex $lines $last+1] + $size <= $maximum} {
        return [lindex $lines $last+1]
    }
    return ""
}

# Cells that a list of groups moves
proc abutfix::eco::Moved {groups} {
    set names {}
    foreach group $groups {
        foreach move [dict get $group moves] {
            lappend names [lindex $move 0]
        }
    }
    return $names
}

# Halo of the neighbour search in DBU, or -1 when the search is off
proc abutfix::eco::Halo {block halo_um} {
    if {$halo_um eq ""} {
        return -1
    }
    return [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
}

# Old and new outlines of every moved cell and every removed or inserted fill cell
proc abutfix::eco::outlines {block groups} {
    set db [$block getDataBase]
    set boxes {}
    foreach group $groups {
        foreach move [dict get $group moves] {
            lassign $move name orient x y start_orient start_x start_y
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "instance $name is not in the database"
            }
            set master [$inst getMaster]
            foreach {left bottom} [list $x $y $start_x $start_y] {
                lappend boxes [list $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + [$master getHeight]}]]
            }
        }
        foreach fill [concat [dict get $group removes] [dict get $group inserts]] {
            lassign $fill name master_name orient x y
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "fill master $master_name is not in the database's libraries"
            }
            lappend boxes [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
        }
    }
    return $boxes
}

# Signal nets with a wire or via on the lowest layers within the halo of an outline
# The lowest layers are the first metal, its cut layer and the bottom routing
# layer, where a moved pin or a fill obstruction meets the old wires of nets
# that the ECO would otherwise leave alone.
proc abutfix::eco::neighbours {block boxes halo bottom_name} {
    if {$halo < 0 || [llength $boxes] == 0} {
        return {}
    }
    set tech [[$block getDataBase] getTech]
    set bottom [[$tech findLayer $bottom_name] getRoutingLevel]

    # Bin the outlines, bloated by the halo
    set bin 5000
    array set bins {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set box [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
        lassign $box x1 y1 x2 y2
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                lappend bins($i,$j) $box
            }
        }
    }

    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set hit 0
        $iterator begin [$net getWire]
        while {!$hit && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set layer [$via getBottomLayer]
                } else {
                    set layer [$shape getTechLayer]
                }
                if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > $bottom} {
                    continue
                }
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                for {set i [expr {$x1 / $bin}]} {!$hit && $i <= $x2 / $bin} {incr i} {
                    for {set j [expr {$y1 / $bin}]} {!$hit && $j <= $y2 / $bin} {incr j} {
                        if {![info exists bins($i,$j)]} {
                            continue
                        }
                        foreach box $bins($i,$j) {
                            lassign $box bx1 by1 bx2 by2
                            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
                if {$hit} {
                    break
                }
            }
        }
        if {$hit} {
            lappend found [$net getName]
        }
    }
    return $found
}

# Router violations as {x1 y1 x2 y2 nets} in DBU
proc abutfix::eco::Markers {report} {
    if {![file exists $report]} {
        error "the router wrote no violation report $report"
    }
    set channel [open $report]
    set markers {}
    set nets {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[string match net:* $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                                 [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] $nets]
        }
    }
    close $channel
    return $markers
}

# Groups whose cells or nets lie near a violation
# The first pass looks one row around each moved cell, the second three.
proc abutfix::eco::Near {block groups applied markers pass} {
    set margin [expr {[[[lindex [$block getRows] 0] getSite] getHeight] * ($pass == 1 ? 1 : 3)}]
    set guilty {}
    foreach group $groups {
        set id [dict get $group id]
        if {$id ni $applied} {
            continue
        }
        set boxes {}
        set nets {}
        foreach move [dict get $group moves] {
            set inst [$block findInst [lindex $move 0]]
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set nets [concat $nets [abutfix::layout::cell_nets $inst]]
        }
        foreach fill [dict get $group inserts] {
            set inst [$block findInst [lindex $fill 0]]
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set hit 0
        foreach marker $markers {
            lassign $marker x1 y1 x2 y2 marker_nets
            foreach net $marker_nets {
                if {$net in $nets} {
                    set hit 1
                }
            }
            foreach box $boxes {
                lassign $box bx1 by1 bx2 by2
                if {$x1 <= $bx2 + $margin && $x2 >= $bx1 - $margin && $y1 <= $by2 + $margin && $y2 >= $by1 - $margin} {
                    set hit 1
                }
            }
        }
        if {$hit} {
            lappend guilty $id
        }
    }
    return $guilty
}
