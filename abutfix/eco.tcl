# Incremental ECO

namespace eval abutfix::eco {}

# Run one batch in a child session, splitting it when the router stops
# A group holds one window's moves {name orient x y start_orient start_x
# start_y}, removes and inserts {name master orient x y}. Groups that the
# router stopped on alone come back under dropped.
proc abutfix::eco::run {config in_db groups work label args} {
    set options [dict merge [dict create extra_nets {} takeback 1 split 1 clip {}] $args]
    file mkdir $work

    # Route first, then check the stock rules on clips around the rerouted wires
    if {[dict get $options clip] ne ""} {
        set clip [dict get $options clip]
        dict set options clip {}
        dict set options clip_tile_um [dict get $config clip_tile_um]
        set result [run $config $in_db $groups $work $label {*}$options]
        if {[dict get $result status] ni {clean violations}} {
            return $result
        }
        return [Clip_check $config $in_db $groups $options $result $work $label $clip]
    }
    set result [Attempt $config $in_db $groups $work $label $options]

    # Route the batch again from its input without the windows that a held session could not keep
    set retries 0
    set refused {}
    while {[llength [Value $result retry {}]] && $retries < 2} {
        set refused [concat $refused [dict get $result retry]]
        set kept [lmap group $groups {expr {[dict get $group id] in $refused ? [continue] : $group}}]
        abutfix::note "$label: taking back [llength [dict get $result retry]] windows near router or antenna violations;\
            routing the other [llength $kept] again from the batch's input"
        set steps [dict get $result steps]
        set result [Attempt $config $in_db $kept $work ${label}_back[incr retries] $options]
        dict set result steps [concat $steps [list takeback$retries 0.0] [dict get $result steps]]
        dict set result taken_back [concat $refused [dict get $result taken_back]]
    }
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
    foreach key {applied taken_back dropped steps iterations nets clips antenna_left} {
        dict set second $key [concat [Value $first $key {}] [Value $second $key {}]]
    }
    foreach key {violation_nets antenna_nets} {
        dict set second $key [lsort -unique [concat [Value $first $key {}] [Value $second $key {}]]]
    }
    foreach key {violations rerouted antenna_new antenna_new_left} {
        dict set second $key [expr {[Value $first $key 0] + [Value $second $key 0]}]
    }
    foreach key {owners net_boxes group_boxes} {
        dict set second $key [dict merge [Value $first $key {}] [Value $second $key {}]]
    }
    return $second
}

proc abutfix::eco::Attempt {config in_db groups work label options} {
    set prefix [file join $work $label]
    set job [dict create in_db $in_db out_db $prefix.odb out_def $prefix.def prefix $prefix \
                 groups $groups extra_nets [dict get $options extra_nets] takeback [dict get $options takeback] \
                 min_layer [dict get $config min_layer] max_layer [Value $options max_layer [dict get $config max_layer]] \
                 guide_max_layer [Value $config eco_max_layer ""] eol_keepout [Value $config eol_keepout {}] \
                 metal_fill_rules [dict get $config metal_fill_rules] threads [abutfix::threads]]
    foreach key {droute_end_iter neighbour_halo_um} {
        dict set job $key [expr {[dict exists $config $key] ? [dict get $config $key] : ""}]
    }
    foreach key {direction blocks clip_tile_um} {
        dict set job $key [expr {[dict exists $options $key] ? [dict get $options $key] : ""}]
    }
    dict set job hold [expr {[dict exists $options hold] ? [dict get $options hold] : [dict exists $config stock_deck]}]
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
    set guide_max_layer [expr {[Value $job guide_max_layer ""] ne "" ? [dict get $job guide_max_layer] : $max_layer}]
    Layers $block $min_layer $guide_max_layer

    # Give the router the configuration's end-of-line keep-outs before any router step reads the technology
    set keepouts [Keepouts $tech [Value $job eol_keepout {}]]

    set groups [dict get $job groups]
    set direction [expr {[dict exists $job direction] && [dict get $job direction] ne "" ? [dict get $job direction] : "forward"}]
    set route_options [dict create report $prefix.drc.rpt end_iter [dict get $job droute_end_iter] \
                           layers [list $min_layer $guide_max_layer $max_layer]]
    if {[dict exists $job blocks]} {
        dict set route_options blocks [dict get $job blocks]
    }
    set hold [expr {[dict exists $job hold] && [dict get $job hold] ne "" && [dict get $job hold]}]
    dict set route_options hold $hold

    # Judge antennas on the input first, so that a net that breaks a rule there is not blamed on the ECO
    abutfix::timed seconds {
        set antenna_start [Antennas $block $prefix.antenna_start.rpt]
    }
    lappend steps antenna $seconds
    dict set result antenna_check [dict get $antenna_start status]
    dict set result antenna_start [dict size [dict get $antenna_start nets]]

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
        set nets [Edit $block $groups $direction]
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
    set nets [lsort -unique [concat $nets [Signal_nets $block [dict get $job extra_nets]] $neighbours]]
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
    abutfix::timed seconds {
        set added [Added_antennas $block $antenna_start $prefix.antenna.rpt]
    }
    lappend steps antenna $seconds
    dict set result antenna_new [dict size $added]
    Report_antennas $added

    # Take back windows near a router violation or on a net with a new antenna violation, and route their nets again
    set applied [lmap group $groups {dict get $group id}]
    set taken_back {}
    set pass 0
    while {([llength $markers] > 0 || [dict size $added] > 0) && [dict get $job takeback] && $pass < 2} {
        incr pass
        set guilty [Near $block $groups $applied $markers $pass]
        foreach id [Owners $block $groups $applied [dict keys $added]] {
            if {$id ni $guilty} {
                lappend guilty $id
            }
        }
        if {[llength $guilty] == 0} {
            break
        }

        # Leave a take-back with held wires to a new session from the batch's input without the guilty windows
        # A take-back in this session would reroute the applied windows' nets on guides that no longer reach the
        # taken-back cells' pins (DRT-0218), and held wires cannot make room for a restored start wire.
        if {$hold} {
            puts "abutfix: [llength $guilty] windows near [llength $markers] router violations or on [dict size $added]\
                nets with a new antenna violation are left to a new session"
            dict set result retry $guilty
            break
        }
        puts "abutfix: taking back [llength $guilty] windows near [llength $markers] router violations\
            or on [dict size $added] nets with a new antenna violation"
        set back_start [abutfix::now]
        set back_groups [lmap group $groups {expr {[dict get $group id] in $guilty ? $group : [continue]}}]
        set back_neighbours [neighbours $block [outlines $block $back_groups] $halo $min_layer]
        global_route -start_incremental
        set back_nets [Edit $block $back_groups [expr {$direction eq "forward" ? "backward" : "forward"}]]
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
        abutfix::timed seconds {
            set added [Added_antennas $block $antenna_start $prefix.antenna_back$pass.rpt]
        }
        lappend steps antenna $seconds
        Report_antennas $added
    }
    dict set result violations_left [llength $markers]
    dict set result applied $applied
    dict set result taken_back $taken_back
    dict set result held $hold
    dict set result antenna_new_left [dict size $added]
    dict set result antenna_left [dict values $added]

    # Name the nets of the violations left, with the routed extents that the round's judgement needs
    dict set result violation_nets [lsort -unique [concat {*}[lmap marker $markers {lindex $marker 4}]]]
    dict set result antenna_nets [dict keys $added]
    set result [dict merge $result [Rule_extents $block $groups $applied \
                                        [concat [dict get $result violation_nets] [dict get $result antenna_nets]]]]

    # List the clips around the rerouted wires, and what each window owns, for the stock-rule check
    if {[dict exists $job clip_tile_um] && [dict get $job clip_tile_um] ne ""} {
        abutfix::timed seconds {
            set clip_nets [concat $nets [expr {[info exists back_nets] ? $back_nets : {}}]]
            Write_clips $block $clip_nets [outlines $block $groups] [dict get $job clip_tile_um] $prefix.clips.tsv
            dict set result clips [list $prefix.clips.tsv]
            dict set result owners [Window_owners $block $groups]
        }
        lappend steps clip_list $seconds
    }

    # Put metal fill back with the stock flow's rules
    if {$metal_fill > 0} {
        abutfix::timed seconds {
            density_fill -rules [dict get $job metal_fill_rules]
        }
        lappend steps metal_fill $seconds
        puts "abutfix: metal fill redone, [llength [$block getFills]] shapes for $metal_fill"
    }

    # Connect supplies and write, with the technology as it was read
    abutfix::timed seconds {
        foreach rule $keepouts {
            odb::dbTechLayerEolKeepOutRule_destroy $rule
        }
        global_connect
        write_db [dict get $job out_db]
        write_def [dict get $job out_def]
    }
    lappend steps write $seconds
    dict set result status [expr {[llength $markers] ? "violations" : "clean"}]
    abutfix::write_job $prefix.result [dict set result steps $steps]
}

# Set the signal and clock routing layers
proc abutfix::eco::Layers {block bottom top} {
    set_routing_layers -signal $bottom-$top
    if {[$block getMinLayerForClock] > 0} {
        set tech [[$block getDataBase] getTech]
        set_routing_layers -clock [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-$top
    }
}

# Add end-of-line keep-outs to the technology, from a dictionary of layer to {width backward side forward} in um
# Each keep-out is corner only, as LEF58_EOLKEEPOUT ... CORNERONLY: the router flags a corner of another shape that
# lies strictly inside the box around a line end narrower than the width.
proc abutfix::eco::Keepouts {tech rules} {
    set dbu [$tech getDbUnitsPerMicron]
    set made {}
    dict for {name sizes} $rules {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            error "eol_keepout names $name, which is not a routing layer of the technology"
        }
        lassign [lmap size $sizes {expr {round($size * $dbu)}}] width backward side forward
        set rule [odb::dbTechLayerEolKeepOutRule_create $layer]
        $rule setEolWidth $width
        $rule setBackwardExt $backward
        $rule setSideExt $side
        $rule setForwardExt $forward
        $rule setCornerOnly 1
        lappend made $rule
        puts "abutfix: router rule on $name: end-of-line keep-out below width $width, backward $backward, side $side,\
            forward $forward (DBU), corners only"
    }
    return $made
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
# With hold set, every other signal net is held while the router runs.
proc abutfix::eco::Route {block nets options} {
    set steps {}
    set hold [expr {[dict exists $options hold] && [dict get $options hold]}]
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
    # With held nets, the whole die is analysed by the detailed router instead (see Forget_access), because a
    # pin_access inside the incremental global route makes the global router route every net again and destroy its
    # wire.
    set whole_die [expr {[dict exists $options whole_die_access] && !$hold}]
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

    # Hold every net that is not routed
    set held {}
    if {$hold} {
        abutfix::timed seconds {
            set held [Hold $block $nets]
        }
        lappend steps hold $seconds
        puts "abutfix: [llength $held] nets held"
    }

    # Cap the iterations, so that an unroutable move is taken back early rather than after the router's own limit
    puts "abutfix: detailed route of [llength $nets] nets"
    set route_options [list -output_drc [dict get $options report] -verbose 1]
    if {$whole_die} {
        lappend route_options -no_pin_access
    }
    if {[dict get $options end_iter] ne ""} {
        lappend route_options -droute_end_iter [dict get $options end_iter]
    }
    # Skip the router when every net is held, because it stops on a design without guides (DRT-0626)
    if {$hold && [llength $nets] == 0} {
        puts "abutfix: every net is held, so nothing is routed"
        close [open [dict get $options report] w]
        Release $block $held
        return $steps
    }
    set obstructions [Block $block [expr {[dict exists $options blocks] ? [dict get $options blocks] : {}}]]

    # Forget every stored access point, so that the router analyses the whole die with the held nets in place
    # The router keeps the design that a pin_access command read, without the special nets and obstructions made
    # after it. And where it analyses some cells itself while others keep stored points, it stops on the pins of
    # special nets when it writes the new points (DRT-0300).
    if {$hold} {
        abutfix::timed seconds {
            Forget_access $block
        }
        lappend steps pin_access $seconds
    }
    # Give the detailed router the whole range, because the nets that it was not given keep their guides up to
    # max_layer and it stops on a guide outside its range (DRT-0155). Only the global route is capped.
    lassign [Value $options layers {}] bottom guide_top top
    if {$guide_top ne $top} {
        Layers $block $bottom $top
    }
    abutfix::timed seconds {
        detailed_route {*}$route_options
    }
    lappend steps detailed_route $seconds
    if {$guide_top ne $top} {
        Layers $block $bottom $guide_top
    }
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    Release $block $held
    return $steps
}

# Clear the stored access points of every cell and master
proc abutfix::eco::Forget_access {block} {
    set indices {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
        if {[$inst getPinAccessIdx] >= 0} {
            dict set indices [$inst getMaster] [$inst getPinAccessIdx] 1
        }
        $inst setPinAccessIdx -1
    }
    dict for {master used} $indices {
        foreach index [dict keys $used] {
            $master clearPinAccess $index
        }
    }
}

# Hold the wires of every routed signal net that is not free, as special wires of a special net
# The detailed router rips up and reshapes nets that it was not given to clear violations beside the rerouted ones,
# and neither wire type FIXED nor dont_touch stops it. It never edits a special net, so each held net's wire is
# detached, its shapes are copied into a special wire, and Release puts the wire back. Returns {net wire guides}
# entries.
proc abutfix::eco::Hold {block free} {
    set routed [dict create]
    foreach name $free {
        dict set routed $name 1
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" \
                || [dict exists $routed [$net getName]]} {
            continue
        }

        set wire [$net getWire]
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                        [$shape yMax] NONE
                }
            }
        }
        $wire detach
        $net setSpecial

        # Set the guides aside too, because the router stops on the guides of a special net (DRT-0218)
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        lappend held [list $net $wire $guides]
    }
    return $held
}

proc abutfix::eco::Release {block held} {
    foreach entry $held {
        lassign $entry net wire guides
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
            set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $created setIsJumper $jumper
            $created setIsConnectedToTerm $term
        }
    }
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

# Nets on the cells that a list of groups moves
proc abutfix::eco::Nets_of {block groups} {
    set nets {}
    foreach name [Moved $groups] {
        set nets [concat $nets [abutfix::layout::cell_nets [$block findInst $name]]]
    }
    return [lsort -unique $nets]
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

# Signal nets of a list of names, leaving out supply nets and names not in the block
proc abutfix::eco::Signal_nets {block names} {
    set kept {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend kept $name
        }
    }
    return $kept
}

# Antenna violations as {status nets}, where nets maps each net that breaks a rule to its first violation
# The status says when there is nothing to judge, because check_antennas then passes every net.
proc abutfix::eco::Antennas {block report} {
    set tech [[$block getDataBase] getTech]
    set rules 0
    foreach layer [$tech getLayers] {
        if {[$layer hasDefaultAntennaRule]} {
            set rules 1
        }
    }
    if {!$rules} {
        return [dict create status "no antenna rules in the technology LEF" nets {}]
    }
    set gates 0
    foreach library [[$block getDataBase] getLibs] {
        foreach master [$library getMasters] {
            foreach mterm [$master getMTerms] {
                if {[$mterm hasDefaultAntennaModel]} {
                    set gates 1
                    break
                }
            }
            if {$gates} {
                break
            }
        }
    }
    if {!$gates} {
        return [dict create status "no gate areas in the cell LEFs" nets {}]
    }

    file delete $report
    set count [check_antennas -report_file $report]
    if {![string is integer -strict $count]} {
        error "check_antennas gave no violation count ($count)"
    }
    set nets [dict create]
    if {$count > 0} {
        if {![file exists $report]} {
            error "check_antennas found $count violations and wrote no report $report"
        }
        set channel [open $report]
        set net ""
        set pin ""
        set layer ""
        foreach line [split [read $channel] \n] {
            if {[regexp {^Net:\s+(\S+)} $line -> net]} {
                set pin ""
            } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
            } elseif {[string match *VIOLATED* $line] && ![dict exists $nets $net]} {
                dict set nets $net "$net on $layer at $pin"
            }
        }
        close $channel
        if {[dict size $nets] == 0} {
            error "check_antennas found $count violations and $report names no violated net"
        }
    }
    return [dict create status checked nets $nets]
}

# Nets that break an antenna rule now and did not at the start of the ECO
proc abutfix::eco::Added_antennas {block start report} {
    if {[dict get $start status] ne "checked"} {
        return {}
    }
    set added [dict create]
    dict for {net text} [dict get [Antennas $block $report] nets] {
        if {![dict exists $start nets $net]} {
            dict set added $net $text
        }
    }
    return $added
}

proc abutfix::eco::Report_antennas {added} {
    dict for {net text} $added {
        puts "abutfix: new antenna violation: $text"
    }
}

# Applied windows with a moved cell on one of the nets
proc abutfix::eco::Owners {block groups applied nets} {
    set owners {}
    foreach group $groups {
        if {[dict get $group id] ni $applied} {
            continue
        }
        foreach move [dict get $group moves] {
            set inst [$block findInst [lindex $move 0]]
            set shared 0
            foreach net [abutfix::layout::cell_nets $inst] {
                if {$net in $nets} {
                    set shared 1
                }
            }
            if {$shared} {
                lappend owners [dict get $group id]
                break
            }
        }
    }
    return $owners
}

# Nets of each window's moved cells and the window's outlines in microns
proc abutfix::eco::Window_owners {block groups} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set owners [dict create]
    foreach group $groups {
        set nets {}
        foreach move [dict get $group moves] {
            set nets [concat $nets [abutfix::layout::cell_nets [$block findInst [lindex $move 0]]]]
        }
        set boxes [lmap box [outlines $block [list $group]] {lmap value $box {expr {$value / $dbu}}}]
        dict set owners [dict get $group id] [dict create nets [lsort -unique $nets] boxes $boxes]
    }
    return $owners
}

# Routed extents of the nets with a violation, and of each applied window's nets where a violation lies on a net of
# no moved cell
# Returns {net_boxes {net box} group_boxes {id {net box ...}}}, each box {x1 y1 x2 y2} in microns. The windows' extents
# are only listed when some violation lies on a neighbour, since the search walks every wire of their nets.
proc abutfix::eco::Rule_extents {block groups applied nets} {
    set net_boxes [dict create]
    foreach name [lsort -unique $nets] {
        set box [Wire_box $block $name]
        if {$box ne ""} {
            dict set net_boxes $name $box
        }
    }
    set applied_groups [lmap group $groups {expr {[dict get $group id] in $applied ? $group : [continue]}}]
    set moved_nets [Nets_of $block $applied_groups]
    set neighbour 0
    foreach name $nets {
        if {$name ni $moved_nets} {
            set neighbour 1
        }
    }
    set group_boxes [dict create]
    if {$neighbour} {
        foreach group $applied_groups {
            set boxes {}
            foreach name [Nets_of $block [list $group]] {
                set box [Wire_box $block $name]
                if {$box ne ""} {
                    lappend boxes $name $box
                }
            }
            dict set group_boxes [dict get $group id] $boxes
        }
    }
    return [list net_boxes $net_boxes group_boxes $group_boxes]
}

# Bounding box of a net's routed wire in microns, or empty where it has none
proc abutfix::eco::Wire_box {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return ""
    }
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    set box {}
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$box eq ""} {
                set box $corners
            } else {
                lassign $box x1 y1 x2 y2
                set box [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
                             [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
            }
        }
    }
    if {$box eq ""} {
        return ""
    }
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    return [lmap value $box {expr {$value / $dbu}}]
}

# Routing obstructions over stock-rule markers, as {layer x1 y1 x2 y2} in microns
# A rule names its layers in the kit's short form (M4, V5), which is also matched to the database's long names
# (Metal4, Via5). Each box is widened by the layer's pitch, or by twice its width for a cut layer, so that the
# router leaves the track of the marked wire.
proc abutfix::eco::Block {block boxes} {
    set tech [[$block getDataBase] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set obstructions {}
    foreach entry $boxes {
        lassign $entry name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" && [regexp {^(T?)([MV])([0-9]+)$} $name -> top kind level]} {
            set layer [$tech findLayer [expr {$top eq "T" ? "Top" : ""}][expr {$kind eq "M" ? "Metal" : "Via"}]$level]
        }
        if {$layer eq "NULL"} {
            error "a marker names layer $name, which the technology does not have"
        }
        set widen [expr {[$layer getType] eq "ROUTING" ? [$layer getPitch] : 2 * [$layer getWidth]}]
        set obstruction [odb::dbObstruction_create $block $layer \
            [expr {round($x1 * $dbu) - $widen}] [expr {round($y1 * $dbu) - $widen}] \
            [expr {round($x2 * $dbu) + $widen}] [expr {round($y2 * $dbu) + $widen}]]
        lappend obstructions $obstruction
    }
    if {[llength $obstructions]} {
        puts "abutfix: [llength $obstructions] routing obstructions over stock-rule markers"
    }
    return $obstructions
}

# Clips around the wires of the nets and the edited outlines, as tiles of a square grid joined along each tile row
proc abutfix::eco::Write_clips {block nets outlines tile_um path} {
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {max(1, round($tile_um * $dbu))}]
    set marked [dict create]
    set boxes $outlines
    set path_object [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path_object]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
            for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
                dict set marked $j $i 1
            }
        }
    }

    # Join the marked tiles of each tile row into runs
    set channel [open $path w]
    puts $channel "# abutfix clips, tiles of $tile_um um"
    puts $channel "x1_um\ty1_um\tx2_um\ty2_um"
    set count 0
    foreach j [lsort -integer [dict keys $marked]] {
        set columns [lsort -integer [dict keys [dict get $marked $j]]]
        set first [lindex $columns 0]
        set last $first
        foreach i [concat [lrange $columns 1 end] [list ""]] {
            if {$i ne "" && $i == $last + 1} {
                set last $i
                continue
            }
            puts $channel [format "%.4f\t%.4f\t%.4f\t%.4f" [expr {$first * $tile / double($dbu)}] \
                [expr {$j * $tile / double($dbu)}] [expr {($last + 1) * $tile / double($dbu)}] \
                [expr {($j + 1) * $tile / double($dbu)}]]
            incr count
            set first $i
            set last $i
        }
    }
    close $channel
    puts "abutfix: $count clips around the wires of [llength $nets] nets"
    return $count
}

proc abutfix::eco::Value {dictionary key default} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

# Stock-rule check of a routed batch
# The kit's deck runs on clips around the rerouted wires of the start and of the batch, and the two are compared by
# rule and place. The nets of each new marker are routed again with the marker's area blocked. Windows that own a
# marker left after that are taken back, and what is still left is reported by rule and cause. CLIP gives the start's
# GDS, database and top cell.
# Where the batch held the other nets, only the batch's own nets are routed again, and the take-back routes the batch
# again from its input without the guilty windows, so that their nets keep their start wires.
proc abutfix::eco::Clip_check {config in_db groups options result work label clip} {
    set held [Value $result held 0]
    set start [abutfix::now]
    set boxes [file join $work $label.clips.tsv]
    Join_clips [dict get $result clips] $boxes
    set checks 0
    set found [Clip_run $config $clip $result $boxes $work ${label}_clip[incr checks]]
    dict set result clip_boxes [Count_boxes $boxes]
    dict set result clip_new [llength $found]
    dict set result clip_fixed 0
    dict set result clip_below 0
    dict set result clip_fix_nets 0
    dict set result clip_taken_back 0
    set outcome ""

    # Route the nets of each new marker again with its area blocked
    set nets [Marker_nets $found]
    if {$held} {
        set nets [lmap name $nets {expr {$name in [dict get $result nets] ? $name : [continue]}}]
    }
    set blocks [Marker_blocks $found]
    if {[llength $nets]} {
        abutfix::note "$label: [llength $found] new stock-rule markers; routing their [llength $nets] nets again with\
            [llength $blocks] areas blocked"
        set fix_start [abutfix::now]
        set fix [Attempt $config [dict get $result db] {} $work ${label}_fix \
                     [dict create extra_nets $nets takeback 0 blocks $blocks clip_tile_um [dict get $config clip_tile_um]]]
        dict lappend result steps clip_fix [format %.1f [expr {[abutfix::now] - $fix_start}]]
        dict set result clip_fix_nets [llength $nets]
        if {[dict get $fix status] eq "clean" && [Value $fix antenna_new_left 0] == 0} {
            Join_clips [concat [list $boxes] [dict get $fix clips]] $boxes
            set before [llength $found]
            set found [Clip_run $config $clip $fix $boxes $work ${label}_clip[incr checks]]
            dict set result clip_fixed [expr {max(0, $before - [llength $found])}]
            foreach key {db def} {
                dict set result $key [dict get $fix $key]
            }
            set outcome "after the blocked reroute"
        } else {
            abutfix::note "$label: the blocked reroute ended [dict get $fix status] with [dict get $fix violations_left]\
                router violations and [Value $fix antenna_new_left 0] new antenna violations; it is dropped"
            set outcome "the blocked reroute left router or antenna violations"
        }
    }

    # Route the whole batch again below the cut layer of a via rule that is left, since the router keeps a net's old
    # guides when it is only rerouted, and those reach the layers above
    set top [Via_limit $config $found]
    set limit {}
    if {$held && $top ne ""} {
        set limit [dict create max_layer $top]
        set blocks [lsort -unique [concat $blocks [Marker_blocks $found]]]
        abutfix::note "$label: [llength $found] stock-rule markers left; routing the batch again from its input no higher\
            than $top, below the cut layer of a via rule, with [llength $blocks] areas blocked"
        set layer_start [abutfix::now]
        set applied_groups [lmap group $groups {expr {[dict get $group id] in [dict get $result applied] ? $group : [continue]}}]
        set again [Attempt $config $in_db $applied_groups $work ${label}_below \
                       [dict merge [dict create extra_nets [dict get $options extra_nets] takeback 1 blocks $blocks \
                                        clip_tile_um [dict get $config clip_tile_um]] $limit]]
        dict lappend result steps clip_below [format %.1f [expr {[abutfix::now] - $layer_start}]]
        if {[dict get $again status] eq "clean" && [Value $again antenna_new_left 0] == 0} {
            Join_clips [concat [list $boxes] [dict get $again clips]] $boxes
            set before [llength $found]
            set again_found [Clip_run $config $clip $again $boxes $work ${label}_clip[incr checks]]
            if {[llength $again_found] < $before} {
                foreach key {db def violations_left status applied nets antenna_new_left antenna_left owners
                             violation_nets antenna_nets net_boxes group_boxes} {
                    dict set result $key [Value $again $key {}]
                }
                dict set result taken_back [lsort -unique [concat [dict get $result taken_back] [dict get $again taken_back]]]
                dict set result clip_below [expr {$before - [llength $again_found]}]
                set found $again_found
                set outcome "after the batch was routed again below $top"
            } else {
                abutfix::note "$label: routing below $top left [llength $again_found] markers, not fewer; it is dropped"
            }
        } else {
            abutfix::note "$label: routing below $top ended [dict get $again status]; it is dropped"
        }
    }

    # Take back the windows that own a marker that is left, by routing the batch again without them
    set guilty [Clip_owners $found [Value $result owners {}] [dict get $result applied]]
    if {[llength $guilty] && $held} {
        set kept [lmap group $groups {expr {[dict get $group id] in [dict get $result applied] && \
                                                [dict get $group id] ni $guilty ? $group : [continue]}}]
        set blocks [lsort -unique [concat $blocks [Marker_blocks $found]]]
        abutfix::note "$label: taking back [llength $guilty] windows on [llength $found] stock-rule markers; routing the\
            other [llength $kept] windows again from the batch's input with [llength $blocks] areas blocked"
        set back_start [abutfix::now]
        set back [Attempt $config $in_db $kept $work ${label}_clipback \
                      [dict merge [dict create extra_nets [dict get $options extra_nets] takeback 1 blocks $blocks \
                                       clip_tile_um [dict get $config clip_tile_um]] $limit]]
        dict lappend result steps clip_takeback [format %.1f [expr {[abutfix::now] - $back_start}]]
        if {[dict get $back status] ni {clean violations}} {
            error "$label: the take-back of [llength $guilty] windows for stock-rule markers ended as\
                [dict get $back status]: [dict get $back message]"
        }
        foreach key {db def violations_left status applied nets antenna_new_left antenna_left
                     violation_nets antenna_nets net_boxes group_boxes} {
            dict set result $key [Value $back $key {}]
        }
        set refused [lmap group $groups {expr {[dict get $group id] in [dict get $back applied] ? [continue] : \
                                                   [dict get $group id]}}]
        dict set result taken_back [lsort -unique [concat [dict get $result taken_back] $refused]]
        dict set result clip_taken_back [llength $guilty]
        Join_clips [concat [list $boxes] [dict get $back clips]] $boxes
        set found [Clip_run $config $clip $back $boxes $work ${label}_clip[incr checks]]
        set outcome "after the batch was routed again without the guilty windows"
    } elseif {[llength $guilty]} {
        abutfix::note "$label: taking back [llength $guilty] windows on [llength $found] stock-rule markers"
        set back_groups [lmap group $groups {expr {[dict get $group id] in $guilty ? $group : [continue]}}]
        set back_start [abutfix::now]
        set back [Attempt $config [dict get $result db] $back_groups $work ${label}_clipback \
                      [dict create extra_nets {} takeback 0 direction backward clip_tile_um [dict get $config clip_tile_um]]]
        dict lappend result steps clip_takeback [format %.1f [expr {[abutfix::now] - $back_start}]]
        if {[dict get $back status] ni {clean violations}} {
            error "$label: the take-back of [llength $guilty] windows for stock-rule markers ended as\
                [dict get $back status]: [dict get $back message]"
        }
        foreach key {db def violations_left} {
            dict set result $key [dict get $back $key]
        }
        dict set result status [dict get $back status]
        dict set result applied [lmap id [dict get $result applied] {expr {$id in $guilty ? [continue] : $id}}]
        dict set result taken_back [concat [dict get $result taken_back] $guilty]
        dict set result nets [lsort -unique [concat [dict get $result nets] [dict get $back nets]]]
        dict set result antenna_new_left [expr {[Value $result antenna_new_left 0] + [Value $back antenna_new_left 0]}]
        dict set result antenna_left [concat [Value $result antenna_left {}] [Value $back antenna_left {}]]
        dict set result violation_nets [Value $back violation_nets {}]
        dict set result antenna_nets [lsort -unique [concat [Value $result antenna_nets {}] [Value $back antenna_nets {}]]]
        foreach key {net_boxes group_boxes} {
            dict set result $key [dict merge [Value $result $key {}] [Value $back $key {}]]
        }
        dict set result clip_taken_back [llength $guilty]
        Join_clips [concat [list $boxes] [dict get $back clips]] $boxes
        set found [Clip_run $config $clip $back $boxes $work ${label}_clip[incr checks]]
        set outcome "after the take-back"
    }

    # List what is left by rule and cause
    set causes [dict create]
    set owners [Value $result owners {}]
    foreach marker $found {
        set cause [Clip_cause $marker $owners $guilty $outcome [expr {$held ? [dict get $result nets] : ""}]]
        dict incr causes [list [lindex $marker 0] $cause]
    }
    set left {}
    dict for {key count} $causes {
        lassign $key rule cause
        lappend left "$rule $count ($cause)"
        abutfix::note "$label: $count new $rule markers left: $cause"
    }
    dict set result clip_left [llength $found]
    dict set result clip_left_rules [join $left {; }]
    dict set result clip_checks $checks
    dict lappend result steps clip_total [format %.1f [expr {[abutfix::now] - $start}]]
    abutfix::note "$label: stock rules on [dict get $result clip_boxes] clips: [dict get $result clip_new] new markers,\
        [dict get $result clip_fixed] cleared by a blocked reroute, [dict get $result clip_taken_back] windows taken back,\
        [llength $found] left"
    return $result
}

# Stream a batch's DEF, run the kit's deck on the clips of it and of the start, and return the new markers
# Each marker is {rule x1 y1 x2 y2 nets fill}, its box in microns, fill set when metal fill touches it.
proc abutfix::eco::Clip_run {config clip eco boxes work label} {
    set start [abutfix::now]
    set gds [file join $work $label.gds]
    set out [file join $work $label]
    file delete -force $out
    set script [file join $work $label.sh]
    set channel [open $script w]
    puts $channel "set -e"
    if {[dict exists $config gds_allow_empty]} {
        puts $channel "export GDS_ALLOW_EMPTY='[dict get $config gds_allow_empty]'"
    }
    puts $channel "klayout -zz -rd design_name=[dict get $clip top] -rd in_def=[dict get $eco def]\
        -rd in_files=\"[join [dict get $config cell_gds] { }]\" -rd seal_file= -rd out_file=$gds\
        -rd tech_file=[abutfix::repair::technology $work] -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py"
    puts $channel "echo abutfix: streamed $gds"
    # Check the wire and via layers alone: the whole deck in deep mode took 452 s on one side of the reduced link
    # controller's clips, against seconds for its wire rules, which are those that the router is not given
    puts $channel "STOCK_DRC_THREADS=[abutfix::threads] [file join $abutfix::home tools drc_clip.sh]\
        -deck [dict get $config stock_deck] -wires [dict get $clip gds] [dict get $clip db] $gds [dict get $eco db]\
        [dict get $clip top] $boxes $out"
    close $channel
    set log [file join $work $label.log]
    set status [dict get [abutfix::run_jobs [list [list "clip check $label" [list sh $script] $log]] 1] "clip check $label"]
    set report [file join $out compare.txt]
    if {$status ni {0 1} || ![file exists $report]} {
        error "$label: the stock-rule check on clips could not run (status $status); see $log"
    }

    # Read the new markers and their nets
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    set verdict ""
    foreach line $lines {
        if {[regexp {^NEW  (\S+) (\S+) (\S+) (\S+) (\S+)  (.*)$} $line -> rule x1 y1 x2 y2 place]} {
            set nets {}
            set fill 0
            if {[regexp {, nets: (.*)$} $place -> owners] && $owners ne "none found"} {
                # Split on spaces, because a net name can hold backslashes that a list would take as escapes
                foreach owner [split $owners " "] {
                    if {$owner eq "(fill)"} {
                        set fill 1
                    } else {
                        regsub {\(.*\)$} $owner {} owner
                        lappend nets $owner
                    }
                }
            }
            lappend found [list $rule $x1 $y1 $x2 $y2 [lsort -unique $nets] $fill]
        } elseif {[regexp {^(PASS|FAIL)  stock DRC of \S+: (\d+) new} $line -> verdict count]} {
        }
    }
    if {$verdict eq "" || $count != [llength $found] || ($status == 0) != ($verdict eq "PASS")} {
        error "$label: cannot read the clip comparison $report"
    }
    abutfix::note "$label: [llength $found] new stock-rule markers on the clips in\
        [format %.1f [expr {[abutfix::now] - $start}]] s"
    return $found
}

# Join clip lists into one, without repeated boxes
proc abutfix::eco::Join_clips {paths out} {
    set boxes {}
    foreach path $paths {
        if {![file exists $path]} {
            error "clip list $path is missing"
        }
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            if {[regexp {^[-0-9.]+\t[-0-9.]+\t[-0-9.]+\t[-0-9.]+$} $line]} {
                lappend boxes $line
            }
        }
        close $channel
    }
    set channel [open $out.part w]
    puts $channel "x1_um\ty1_um\tx2_um\ty2_um"
    puts $channel [join [lsort -unique $boxes] \n]
    close $channel
    file rename -force $out.part $out
}

proc abutfix::eco::Count_boxes {path} {
    set channel [open $path]
    set count [regexp -all -line {^[-0-9.]+\t} [read $channel]]
    close $channel
    return $count
}

# Layers that a stock rule names (M4.S.5 gives M4, V5.M6.AUX.2 gives V5 and M6, TM1.a gives TM1)
proc abutfix::eco::Rule_layers {rule} {
    return [lsearch -all -inline -regexp [split $rule .] {^T?[MV][0-9]+$}]
}

proc abutfix::eco::Marker_nets {markers} {
    set nets {}
    foreach marker $markers {
        set nets [concat $nets [lindex $marker 5]]
    }
    return [lsort -unique $nets]
}

# Applied windows that own a marker, by a net of a moved cell or by an outline within 1 um of its box
proc abutfix::eco::Clip_owners {markers owners applied} {
    set guilty {}
    dict for {id owned} $owners {
        if {$id ni $applied} {
            continue
        }
        foreach marker $markers {
            if {[Owns $owned $marker]} {
                lappend guilty $id
                break
            }
        }
    }
    return $guilty
}

proc abutfix::eco::Owns {owned marker} {
    lassign $marker rule x1 y1 x2 y2 nets
    foreach net $nets {
        if {$net in [dict get $owned nets]} {
            return 1
        }
    }
    foreach box [dict get $owned boxes] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 <= $bx2 + 1.0 && $x2 >= $bx1 - 1.0 && $y1 <= $by2 + 1.0 && $y2 >= $by1 - 1.0} {
            return 1
        }
    }
    return 0
}

# Top routing layer that keeps a reroute below the lowest cut layer of the markers' via rules, or ""
# A via rule is named from its cut layer (V5.M6.AUX.2). ASAP7's deck flags every V5 under a horizontal M6 that way, so
# only a net without a new V5 is clear of it, and a reroute of the marker's net is kept below V5. The limit is in the
# configuration's spelling of the metal names (M5, Metal5), and it is not set where it would leave no layer above
# min_layer.
proc abutfix::eco::Via_limit {config markers} {
    set lowest ""
    foreach marker $markers {
        if {[regexp {^V([0-9]+)\.} [lindex $marker 0] -> level] && ($lowest eq "" || $level < $lowest)} {
            set lowest $level
        }
    }
    if {$lowest eq "" || ![regexp {^(\D+)([0-9]+)$} [dict get $config min_layer] -> prefix bottom] || $lowest <= $bottom} {
        return ""
    }
    return $prefix$lowest
}

# Areas to block for a list of markers, as {layer x1 y1 x2 y2} on each layer that a marker's rule names
proc abutfix::eco::Marker_blocks {markers} {
    set blocks {}
    foreach marker $markers {
        lassign $marker rule x1 y1 x2 y2
        foreach layer [Rule_layers $rule] {
            lappend blocks [list $layer $x1 $y1 $x2 $y2]
        }
    }
    return $blocks
}

# Why a new marker is left
# ROUTED lists the batch's rerouted nets where the other nets were held, and is empty otherwise.
proc abutfix::eco::Clip_cause {marker owners guilty outcome {routed {}}} {
    lassign $marker rule x1 y1 x2 y2 nets fill
    set owned 0
    dict for {id entry} $owners {
        if {[Owns $entry $marker]} {
            set owned 1
        }
    }
    if {$fill} {
        return "metal fill, which the ECO redoes over the whole die"
    }
    if {[llength $nets] == 0} {
        return "no wire of a net found at the marker"
    }
    if {[llength $routed] && [llength [lmap net $nets {expr {$net in $routed ? $net : [continue]}}]] == 0} {
        return "on held nets alone, which keep their start wires"
    }
    if {!$owned} {
        return [expr {[llength $routed] ? "on a rerouted net of no moved cell" : "on nets of no moved cell, reshaped by the router"}]
    }
    return "on a window's nets $outcome"
}

# Antenna and stock-rule figures of an ECO for the run report
proc abutfix::eco::figures {eco {reason ""}} {
    set figures [dict create antenna_check [Value $eco antenna_check "not run"] \
                     antenna_start_nets [Value $eco antenna_start 0] antenna_new_nets [Value $eco antenna_new 0] \
                     antenna_new_left [Value $eco antenna_new_left 0]]
    if {[llength [Value $eco antenna_left {}]]} {
        dict set figures antenna_left [join [Value $eco antenna_left {}] {; }]
    }
    if {![dict exists $eco clip_new]} {
        dict set figures clip_check [expr {$reason ne "" ? $reason : "not run, nothing routed"}]
        return $figures
    }
    dict set figures clip_check run
    foreach key {clip_boxes clip_new clip_fix_nets clip_fixed clip_below clip_taken_back clip_left clip_left_rules} {
        dict set figures $key [dict get $eco $key]
    }
    return $figures
}
