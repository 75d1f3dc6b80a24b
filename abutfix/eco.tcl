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
        return [dict create status empty db $in_db def "" applied {} taken_back {} violations 0 \
                    dropped [lmap group $groups {dict get $group id}] steps {} rerouted 0]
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
        dict set second violations [dict get $first violations]
    }
    dict set second applied [concat [dict get $first applied] [dict get $second applied]]
    dict set second taken_back [concat [dict get $first taken_back] [dict get $second taken_back]]
    dict set second dropped [concat [dict get $first dropped] [dict get $second dropped]]
    dict set second steps [concat [dict get $first steps] [dict get $second steps]]
    dict set second rerouted [expr {[dict get $first rerouted] + [dict get $second rerouted]}]
    return $second
}

proc abutfix::eco::Attempt {config in_db groups work label options} {
    set prefix [file join $work $label]
    set job [dict create in_db $in_db out_db $prefix.odb out_def $prefix.def prefix $prefix \
                 groups $groups extra_nets [dict get $options extra_nets] takeback [dict get $options takeback] \
                 min_layer [dict get $config min_layer] max_layer [dict get $config max_layer] \
                 metal_fill_rules [dict get $config metal_fill_rules] threads [abutfix::threads]]
    abutfix::write_job $prefix.job $job
    set nets_note [expr {[llength [dict get $options extra_nets]] ? ", [llength [dict get $options extra_nets]] nets" : ""}]
    abutfix::note "$label: ECO of [llength $groups] windows$nets_note"
    set statuses [abutfix::run_jobs [list [list "ECO $label" [abutfix::child _eco $prefix.job] $prefix.log]] 1]
    if {![file exists $prefix.result]} {
        abutfix::note "$label: the ECO session ended with status [dict get $statuses "ECO $label"] and no result"
        return [dict create status stopped violations 0 applied {} taken_back {} rerouted 0 steps {} \
                    db "" def "" message "session ended with status [dict get $statuses "ECO $label"]; see $prefix.log"]
    }
    set result [abutfix::read_job $prefix.result]
    dict set result db $prefix.odb
    dict set result def $prefix.def
    abutfix::note "$label: [dict get $result status], [dict get $result violations] router violations"
    return $result
}

# Child session
proc abutfix::eco::child_main {job_path} {
    set job [abutfix::read_job $job_path]
    set prefix [dict get $job prefix]
    set steps {}
    set_thread_count [dict get $job threads]
    set result [dict create status stopped violations 0 applied {} taken_back {} rerouted 0 message ""]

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

    # Remove metal fill, because the detailed router does not see it and would route through it
    set metal_fill [llength [$block getFills]]
    if {$metal_fill > 0 && [dict get $job metal_fill_rules] eq ""} {
        dict set result status placement
        dict set result message "the database has $metal_fill metal fill shapes and the configuration gives no metal_fill_rules"
        abutfix::write_job $prefix.result [dict set result steps $steps]
        return
    }
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }

    # Start incremental global routing before any edit, so that it sees every move
    abutfix::timed seconds {
        global_route -start_incremental
        set nets [Edit $block $groups forward]
    }
    lappend steps edit $seconds

    # Check placement
    if {[catch {check_placement -verbose -report_file_name $prefix.placement.rpt} message]} {
        dict set result status placement
        dict set result message $message
        abutfix::write_job $prefix.result [dict set result steps $steps]
        return
    }

    # Reroute the nets on moved pins
    set nets [lsort -unique [concat $nets [dict get $job extra_nets]]]
    dict set result rerouted [llength $nets]
    if {[catch {Route $block $nets $prefix.drc.rpt $min_layer $max_layer} route_seconds]} {
        dict set result message $route_seconds
        abutfix::write_job $prefix.result [dict set result steps $steps]
        return
    }
    lappend steps route $route_seconds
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
        set back_groups [lmap group $groups {expr {[dict get $group id] in $guilty ? $group : [continue]}}]
        global_route -start_incremental
        set back_nets [Edit $block $back_groups backward]
        if {[catch {check_placement -verbose -report_file_name $prefix.placement_back.rpt} message]} {
            dict set result status placement
            dict set result message $message
            abutfix::write_job $prefix.result [dict set result steps $steps]
            return
        }
        if {[catch {Route $block $back_nets $prefix.drc_back$pass.rpt $min_layer $max_layer} route_seconds]} {
            dict set result message $route_seconds
            abutfix::write_job $prefix.result [dict set result steps $steps]
            return
        }
        lappend steps takeback $route_seconds
        set applied [lmap id $applied {expr {$id in $guilty ? [continue] : $id}}]
        set taken_back [concat $taken_back $guilty]
        set markers [Markers $prefix.drc_back$pass.rpt]
    }
    dict set result violations [llength $markers]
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
        foreach obstruction [$block getObstructions] {
            odb::dbObstruction_destroy $obstruction
        }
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

# Destroy the nets' wires and route them again; returns the seconds taken
proc abutfix::eco::Route {block nets report min_layer max_layer} {
    set start [abutfix::now]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    # Refresh pin access before the global router reads pin places from it,
    # because the stored access points of a flipped cell still describe its
    # old orientation and the router would see no change on its nets
    pin_access
    global_route -end_incremental

    # Every pin of a rerouted net must lie in one of its new guides
    set misses 0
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
                incr misses
                puts "abutfix: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of net $name lies outside its guides"
            }
        }
    }
    if {$misses > 0} {
        error "incremental global routing left $misses pins outside their nets' guides"
    }
    puts "abutfix: guides of [llength $nets] nets cover their pins"

    detailed_route -output_drc $report -verbose 1
    return [format %.1f [expr {[abutfix::now] - $start}]]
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
