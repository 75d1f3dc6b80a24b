# Rounds, outputs and replay

namespace eval abutfix::repair {
    variable context [dict create]
    # Any cell inside the guard band costs a step of 10 on top of 1 a ps of shortfall. A three-site shift costs 2.5
    # plus its wirelength, so a cell with slack to spare is moved wherever one can clear the window, however
    # little the other cell lacks.
    variable weights {flag 1000000.0 move 1.0 site 0.5 hpwl_um 2.0 pin_um 0.5 timing 1000.0 timing_step 10.0}
    variable prove_limit 200000
    variable prediction_passes 3
    # Routes of one round: the batch and at most two re-routes without the windows named
    variable route_limit 3
    # The extractor grounds coupling under 0.1 fF (RCX-0440), so a smaller change between two extractions is noise.
    variable coupling_floor_ff 0.1
    variable rounding_ns 0.0001
    variable window_log {}
    variable evict_serial 0
    variable residual_reasons {FIXED_PAIR NO_LEGAL_MOVE SEARCH_LIMIT TIMING ROUTE TABLE_MISS ROUND_LIMIT BUDGET}
    variable excused {FIXED_PAIR NO_LEGAL_MOVE}
}

proc abutfix::repair::config {key} {
    return [dict get $abutfix::config $key]
}

proc abutfix::repair::option {key} {
    return [dict get $abutfix::options $key]
}

# Start database, table and deck
proc abutfix::repair::prepare {} {
    variable context
    set db_path [option db]
    abutfix::note "reading [file tail $db_path]"
    read_db $db_path
    set block [ord::get_db_block]
    abutfix::layout::check_start $block
    if {[llength [$block getFills]] > 0 && [config metal_fill_rules] eq "" && [option command] ne "check"} {
        abutfix::fail "database has [llength [$block getFills]] metal fill shapes and the configuration gives no metal_fill_rules"
    }

    # Table against the run's kit, deck and site
    set deck_sha [abutfix::sha256 [config deck]]
    set table [abutfix::table::read [config table]]
    set site [[lindex [$block getRows] 0] getSite]
    set site_um [expr {[$site getWidth] / double([$block getDbUnitsPerMicron])}]
    set row_um [expr {[$site getHeight] / double([$block getDbUnitsPerMicron])}]
    abutfix::table::check $table [config kit] $deck_sha $site_um $row_um
    set fills {}
    set db [$block getDataBase]
    set layer [config fill_density_layer]
    if {$layer ne "" && [[$db getTech] findLayer $layer] eq "NULL"} {
        abutfix::fail "fill_density_layer $layer is not a layer of the technology"
    }
    check_router_layers [$db getTech]
    set dbu [$block getDbUnitsPerMicron]
    set fill_area [dict create]
    foreach name [config fill_masters] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            abutfix::fail "fill master $name is not in the database's libraries"
        }
        set fill [list $name [expr {[$master getWidth] / [$site getWidth]}]]

        # Weigh fill by its area on the density layer, in hundredths of a square micron
        if {$layer ne ""} {
            set area [expr {round(100.0 * [abutfix::layout::layer_area $master $layer] / ($dbu * $dbu))}]
            lappend fill $area
            dict set fill_area $name $area
        }
        lappend fills $fill
    }
    if {$layer ne ""} {
        abutfix::note "fill area on $layer (0.01 um2): [join [lmap fill $fills {join [lrange $fill 0 2] :}] { }]"
    }
    if {[llength $fills] > 0} {
        set table [abutfix::table::allow_fill $table $fills]
    }

    # Masters of the block must all be in the table
    set missing {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getHeight] > [$site getHeight]} {
            continue
        }
        if {![dict exists $table edges [$master getName]]} {
            lappend missing [$master getName]
        }
    }
    if {[llength $missing] > 0} {
        abutfix::fail "table [config table] has no line for master [lindex [lsort -unique $missing] 0] of the database ([llength [lsort -unique $missing]] masters missing); it is for another library"
    }

    set context [dict create block $block db_sha [abutfix::sha256 $db_path] deck_sha $deck_sha \
                     table_sha [abutfix::sha256 [config table]] table $table start_table $table fill_area $fill_area \
                     top [$block getName] seconds {}]
    abutfix::note "start database [$block getName]: [llength [$block getInsts]] instances, table and deck match"
    return $context
}

# Check the ECO's layer cap and router rules against the technology
proc abutfix::repair::check_router_layers {tech} {
    foreach layer [dict keys [abutfix::eco::Value $abutfix::config eol_keepout {}]] {
        set found [$tech findLayer $layer]
        if {$found eq "NULL" || [$found getType] ne "ROUTING"} {
            abutfix::fail "eol_keepout names $layer, which is not a routing layer of the technology"
        }
    }
    if {![dict exists $abutfix::config eco_max_layer]} {
        return
    }
    set levels {}
    foreach key {min_layer eco_max_layer max_layer} {
        set found [$tech findLayer [config $key]]
        if {$found eq "NULL" || [$found getType] ne "ROUTING"} {
            abutfix::fail "$key [config $key] is not a routing layer of the technology"
        }
        lappend levels [$found getRoutingLevel]
    }
    lassign $levels bottom cap top
    if {$cap < $bottom || $cap > $top} {
        abutfix::fail "eco_max_layer [config eco_max_layer] lies outside min_layer [config min_layer] to max_layer [config max_layer]"
    }
}

# Private copy of the start, so that a flow that rewrites the original cannot change the run
proc abutfix::repair::start_copy {work} {
    variable context
    set copy [file join $work start.odb]
    file copy -force [option db] $copy
    if {[abutfix::sha256 $copy] ne [dict get $context db_sha]} {
        abutfix::fail "start database [option db] changed while it was read"
    }
    dict set context start_db $copy
    return $copy
}

proc abutfix::repair::seconds {step value} {
    variable context
    set old [expr {[dict exists $context seconds $step] ? [dict get $context seconds $step] : 0}]
    dict set context seconds $step [format %.1f [expr {$old + $value}]]
}

# Streaming and the deck
proc abutfix::repair::technology {work} {
    set path [file join $work klayout.lyt]
    if {[file exists $path]} {
        return $path
    }
    set channel [open [config layer_tech]]
    set text [read $channel]
    close $channel
    set files ""
    foreach lef [concat [list [config tech_lef]] [config lef]] {
        append files "<lef-files>$lef</lef-files>"
    }
    if {![regsub {<lef-files>.*</lef-files>} $text $files text]} {
        abutfix::fail "layer_tech [config layer_tech] has no <lef-files> element"
    }

    # Give the layer map as an absolute path, since the copy lies in the work folder
    # A kit's .lyt names its map relative to itself (IHP's sg13g2.map), which KLayout would then not find, and
    # DEF shapes would land on layers that the deck does not read.
    set map [config layer_map]
    if {$map eq "" && [regexp {<map-file>\s*([^<]*?)\s*</map-file>} $text -> named] && $named ne ""} {
        set map [file normalize [file join [file dirname [config layer_tech]] $named]]
        if {![file isfile $map]} {
            abutfix::fail "layer_tech [config layer_tech] names the layer map $named, which does not exist"
        }
    }
    if {$map ne ""} {
        set element "<map-file>$map</map-file>"
        if {![regsub {<map-file>[^<]*</map-file>|<map-file\s*/>} $text $element text]
                && ![regsub {</lefdef>} $text "$element</lefdef>" text]} {
            abutfix::fail "layer_tech [config layer_tech] has no <lefdef> element for the layer map"
        }
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return $path
}

# Job that streams a DEF to GDS as the stock flow does and runs the deck on it
proc abutfix::repair::deck_job {work label def} {
    variable context
    if {![info exists ::env(FLOW_HOME)] || ![file exists $::env(FLOW_HOME)/util/def2stream.py]} {
        abutfix::fail "FLOW_HOME is not set or has no util/def2stream.py, which streams the GDS"
    }
    set runner [file join $abutfix::home deck run_deck.sh]
    if {![file exists $runner]} {
        error "deck runner $runner is missing"
    }
    set gds [file join $work $label.gds]
    set markers [file join $work $label.markers.tsv]
    set script [file join $work $label.deck.sh]
    set channel [open $script w]
    puts $channel "set -e"
    if {[dict exists $abutfix::config gds_allow_empty]} {
        puts $channel "export GDS_ALLOW_EMPTY='[config gds_allow_empty]'"
    }
    puts $channel "klayout -zz -rd design_name=[dict get $context top] -rd in_def=$def\
        -rd in_files=\"[join [config cell_gds] { }]\" -rd seal_file= -rd out_file=$gds\
        -rd tech_file=[technology $work] -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py"
    puts $channel "echo abutfix: streamed $gds"
    puts $channel "$runner $gds [dict get $context top] $markers [config deck]"
    close $channel
    return [list [list "stream and deck $label" [list sh $script] [file join $work $label.deck.log]] $gds $markers]
}

proc abutfix::repair::read_markers {path} {
    variable context
    if {![file exists $path]} {
        error "the deck wrote no marker list $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^# deck\s+([0-9a-f]{64})} $text -> sha]} {
        error "marker list $path has no deck line"
    }
    if {$sha ne [dict get $context deck_sha]} {
        error "marker list $path was made with deck $sha, not the configured deck"
    }
    return [abutfix::markers::read $path]
}

# Identification
# Maps markers to boundaries and looks every abutment up in the table.
# Returns {weakpoints unmapped deck_only table_only table_matches}, where a
# weakpoint is {left right rules x_um y_um}.
proc abutfix::repair::identify {model markers table} {
    set result [abutfix::markers::map $markers [dict get $model boundary_rows]]
    set points [dict create]
    foreach entry [dict get $result mapped] {
        lassign $entry marker boundary row
        lassign $boundary x left right
        set y [lindex [dict get $model boundary_rows] $row 0]
        set key [list $left $right]
        if {[dict exists $points $key]} {
            dict set points $key rules [lsort -unique [concat [dict get $points $key rules] [lindex $marker 0]]]
        } else {
            dict set points $key [dict create left $left right $right rules [list [lindex $marker 0]] x $x y $y]
        }
    }

    # Every abutment against the table
    set table_set [dict create]
    foreach row [dict get $model boundary_rows] {
        foreach boundary [lindex $row 2] {
            lassign $boundary x left right
            set left_cell [dict get $model cells $left]
            set right_cell [dict get $model cells $right]
            set rules [abutfix::table::verdict $table [dict get $left_cell master] [dict get $left_cell orient] \
                           [dict get $right_cell master] [dict get $right_cell orient]]
            if {[llength $rules] > 0} {
                dict set table_set [list $left $right] [list $rules $x [lindex $row 0]]
            }
        }
    }
    set deck_only {}
    set table_only {}
    dict for {key point} $points {
        if {![dict exists $table_set $key]} {
            lappend deck_only $key
        }
    }
    dict for {key entry} $table_set {
        if {![dict exists $points $key]} {
            lappend table_only $key
        }
    }
    set weakpoints {}
    dict for {key point} $points {
        lappend weakpoints [list [dict get $point left] [dict get $point right] [dict get $point rules] \
                                [dict get $point x] [dict get $point y]]
    }
    return [dict create weakpoints $weakpoints unmapped [dict get $result unmapped] deck_only $deck_only \
                table_only $table_only table_matches [dict size $table_set]]
}

proc abutfix::repair::fixed_pair {model weakpoint} {
    lassign $weakpoint left right
    foreach name [list $left $right] {
        if {[dict get $model cells $name kind] ni {fixed}} {
            return 0
        }
    }
    return 1
}

# Check
proc abutfix::repair::check {} {
    variable context
    prepare
    set block [dict get $context block]
    set staging [abutfix::stage_open]
    set work [file join $staging work]
    file mkdir $work

    # Stream the start and run the deck
    abutfix::timed seconds {
        write_def [file join $work start.def]
        lassign [deck_job $work start [file join $work start.def]] job gds markers_path
        set status [abutfix::run_jobs [list $job]]
        if {[dict get $status [lindex $job 0]] != 0} {
            error "streaming or the deck failed; see [lindex $job 2]"
        }
        set markers [read_markers $markers_path]
    }
    seconds deck $seconds
    abutfix::note "deck: [llength $markers] markers"

    # Map and compare
    set model [abutfix::layout::build $block $abutfix::config {}]
    set found [identify $model $markers [dict get $context table]]
    file copy $markers_path [abutfix::stage_path markers_start.tsv]
    set residuals {}
    foreach weakpoint [dict get $found weakpoints] {
        lassign $weakpoint left right rules x y
        set detail [expr {[fixed_pair $model $weakpoint] ? "both cells are fixed cells" : "not repaired by check"}]
        lappend residuals [list $x $y [join $rules ,] $left $right OPEN $detail]
    }
    foreach marker [dict get $found unmapped] {
        lassign $marker rule x1 y1 x2 y2
        lappend residuals [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $rule - - OPEN \
                               "marker lies on no cell boundary"]
    }
    write_residuals [abutfix::stage_path residuals.tsv] $residuals
    set report [dict create command check identification [identification_json $found [llength $markers]]]
    write_report $report {} [dict get $context seconds] [dict create deck_matches [llength $markers] residuals [reason_counts $residuals]]
    abutfix::note "[llength [dict get $found weakpoints]] weakpoints, [llength [dict get $found deck_only]] deck only,\
        [llength [dict get $found table_only]] table only, [llength [dict get $found unmapped]] unmapped"
    abutfix::stage_commit 0
}

# Repair
proc abutfix::repair::repair {} {
    variable context
    variable weights
    prepare
    set block [dict get $context block]
    set staging [abutfix::stage_open]
    set work [file join $staging work]
    file mkdir $work
    dict set context work $work
    set start_placement [abutfix::layout::placement $block]
    set run_start [abutfix::now]
    set start_db [start_copy $work]

    # Time the start and run the deck on it, in parallel
    # The start's timing lists its failing endpoints, against which a later round's total slack is judged, and every
    # endpoint up to its worst slack plus the change error, whose change a round must read.
    abutfix::timed seconds {
        write_def [file join $work start.def]
        lassign [deck_job $work start [file join $work start.def]] job gds markers_path
        set listed [expr {[config change_error_ns] + $abutfix::repair::rounding_ns}]
        set timing_jobs [abutfix::timing::jobs $abutfix::config $start_db $work start 1 \
            [scene_fields limits {setup 0.0 hold 0.0} relative_limits [list setup $listed hold $listed]]]
        set deck_status [abutfix::run_jobs [concat [list $job] $timing_jobs]]
        set timing [abutfix::timing::collect $abutfix::config $work start $deck_status]
    }
    seconds start $seconds
    if {[dict get $deck_status [lindex $job 0]] != 0} {
        error "streaming or the deck failed on the start; see [lindex $job 2]"
    }
    set markers [read_markers $markers_path]
    file copy $markers_path [abutfix::stage_path markers_start.tsv]
    set start_timing $timing
    dict set context start_timing $start_timing
    dict set context start_lost [read_lost $work start]
    abutfix::note "start: [llength $markers] deck markers"

    # Identify
    set clock_cells [abutfix::timing::clock_cells $block $timing]
    set penalties [abutfix::timing::penalties $timing [expr {[config guard_band_ns] + [config reroute_spread_ns]}] \
                       $start_timing]
    dict set context critical [abutfix::timing::penalties $timing [expr {[config guard_band_ns] + [config reroute_spread_ns]}]]
    abutfix::note "timing: [dict size $penalties] cells within the guard band of the start's worst slack,\
        [dict size [dict get $context critical]] critical"
    set model [abutfix::layout::build $block $abutfix::config $clock_cells]
    set found [identify $model $markers [dict get $context table]]
    set identification [identification_json $found [llength $markers]]
    set packed [abutfix::layout::packed $model [dict get $found weakpoints]]
    abutfix::note "packed segments: [dict get $packed segments] with [dict get $packed weakpoints] weakpoints,\
        [dict get $packed segments_beside_macro] beside a macro, [dict get $packed segments_beside_blockage] beside a blockage"
    set table [dict get $context table]
    foreach key [dict get $found deck_only] {
        set table [add_miss $table $model $key $found]
    }
    set weakpoints [dict get $found weakpoints]
    set unmapped [dict get $found unmapped]
    abutfix::note "identification: [llength $weakpoints] weakpoints, [llength [dict get $found deck_only]] not in the table"

    # History of every weakpoint by its two instances
    set history [dict create]
    foreach weakpoint $weakpoints {
        dict set history [lrange $weakpoint 0 1] [dict create found_round 0 table_miss \
            [expr {[lrange $weakpoint 0 1] in [dict get $found deck_only]}]]
    }
    set exclude [dict create]
    set rounds_report {}
    set current_db $start_db
    set current_label start
    set current_def [file join $work start.def]
    set current_gds $gds
    set current_markers $markers_path
    set rounds [option rounds]
    set period [abutfix::layout::track_period $block]
    set fill_serial 0
    set last_round 0
    set rerouted {}
    set final_slack [timing_json $timing $timing]
    set clip [expr {[dict exists $abutfix::config stock_deck] ? [dict create gds $gds db $start_db top [dict get $context top]] : ""}]
    dict set context budget [expr {[option minutes] * 60.0}]
    dict set context run_start $run_start
    dict set context longest_route 0.0
    set budget_ended 0
    set database [dict create round 0 reason "no round committed"]

    for {set round 1} {$round <= $rounds} {incr round} {
        if {[llength $weakpoints] == 0} {
            break
        }

        # Start a later round only when its route and one re-route fit in the budget
        if {$round > 1 && ![fits 2]} {
            set budget_ended 1
            abutfix::note "round $round not started: [format %.1f [minutes_used]] of [option minutes] min used, and a route and a\
                re-route take about [format %.1f [expr {2 * [dict get $context longest_route] / 60.0}]] min"
            break
        }
        set round_start [abutfix::now]
        set last_round $round
        set matches_in [llength $weakpoints]
        abutfix::note "round $round: [llength $weakpoints] weakpoints"

        # Windows and pin access
        abutfix::timed solve_seconds {
            abutfix::layout::forget_nets
            lassign [abutfix::layout::windows $model $weakpoints $abutfix::config] windows unplaced
            set names {}
            foreach window $windows {
                set order [abutfix::layout::movable $model [dict get $window segment]]
                set names [concat $names [lrange $order [dict get $window first] [dict get $window last]]]
            }
            access $model $names $period [config shift_sites] $work round$round

            # Solve windows, with evictions where a packed window stays flagged
            set solved [solve_round $model $windows $table $penalties $exclude $period $round fill_serial]
        }
        lassign $solved plain outcomes spans
        seconds solve $solve_seconds
        write_windows [file join $work round$round.windows.tsv]
        foreach weakpoint $weakpoints {
            set key [lrange $weakpoint 0 1]
            if {[dict exists $outcomes $key]} {
                dict set history $key solve [dict get $outcomes $key]
            }
        }
        set move_counts [move_counts $plain]
        abutfix::note "round $round: [llength $windows] windows, [llength $plain] with moves ($move_counts)"
        if {[llength $plain] == 0} {
            lappend rounds_report [dict create round $round windows [llength $windows] matches_in [llength $weakpoints] \
                matches_out [llength $weakpoints] moves $move_counts slack [timing_json $timing $start_timing] \
                seconds [dict create solve $solve_seconds]]
            break
        }

        # Predict the batch's timing, and solve again the windows that lose too much
        abutfix::timed predict_seconds {
            set prediction [predict $plain [dict create model $model windows $windows table $table \
                penalties $penalties period $period spans $spans] $current_db $current_label $work $round \
                exclude history fill_serial]
        }
        seconds predict $predict_seconds
        set groups [dict get $prediction groups]
        set move_counts [move_counts $groups]
        if {[llength $groups] == 0} {
            lappend rounds_report [dict create round $round windows [llength $windows] matches_in [llength $weakpoints] \
                matches_out [llength $weakpoints] moves $move_counts \
                slack [timing_json $timing $start_timing [dict get $prediction scenes]] \
                prediction [dict get $prediction report] routes {} \
                seconds [dict create solve $solve_seconds predict $predict_seconds]]
            abutfix::note "round $round: prediction left no window to route"
            continue
        }

        # Route the batch as a transaction on the round's input
        set input [dict create db $current_db def $current_def gds $current_gds markers $current_markers \
                       label $current_label timing $timing]
        set deal [transaction $round $groups $input $prediction $clip]
        set chosen [dict get $deal route]
        set eco [dict get $chosen eco]
        set committed [expr {[dict get $deal outcome] eq "committed"}]

        # Record what each window's routes showed, and exclude the states that failed
        set named [dict get $deal named]
        set rejected [dict get $deal rejected]
        foreach group $groups {
            set id [dict get $group id]
            set failed [expr {[dict exists $named $id] || $id in $rejected}]
            if {$failed} {
                exclude_states exclude $group
            }
            foreach key [dict get $group weakpoints] {
                if {![dict exists $history $key]} {
                    continue
                }
                set entry [dict get $history $key]
                if {$id in $rejected} {
                    dict set entry route_rejects [expr {[dict_value $entry route_rejects 0] + 1}]
                }
                if {$id in [dict get $deal routed]} {
                    dict lappend entry tried_rounds $round
                }
                if {[dict exists $named $id]} {
                    dict lappend entry named_rounds $round
                    foreach cause [dict get $named $id] {
                        lassign $cause kind text
                        dict set entry named_$kind [expr {[dict_value $entry named_$kind 0] + 1}]
                        dict lappend entry states "r$round [describe $group]: $text"
                    }
                } elseif {!$committed && $id in [dict get $deal routed] && $id ni $rejected} {
                    dict lappend entry dropped_rounds $round
                    dict lappend entry states "r$round [describe $group]: round dropped, [dict get $deal reason]"
                }
                dict set history $key $entry
            }
        }

        # Take the committed route's moves into the layout model; a dropped round leaves its input standing
        set timing_report [timing_json [dict get $chosen timing] $start_timing [dict get $prediction scenes]]
        if {$committed} {
            set applied [dict get $eco applied]
            foreach group $groups {
                if {[dict get $group id] in $applied} {
                    abutfix::layout::apply $block [changes_of $group]
                }
            }
            if {[dict get $eco status] ne "empty"} {
                set current_db [dict get $chosen db]
                set current_def [dict get $chosen def]
                set current_gds [dict get $chosen gds]
                set current_markers [dict get $chosen markers_path]
                set current_label [dict get $chosen label]
            }
            set rerouted [concat $rerouted [dict_value $eco nets {}]]
            set timing [dict get $chosen timing]
            set final_slack [timing_json $timing $start_timing]
            set database [dict create round $round reason "round $round committed, [dict get $deal reason]"]
            set markers [dict get $chosen markers]

            # Weakpoints of the next round
            set penalties [abutfix::timing::penalties $timing [expr {[config guard_band_ns] + [config reroute_spread_ns]}] \
                               [dict get $context start_timing]]
            dict set context critical [abutfix::timing::penalties $timing \
                                           [expr {[config guard_band_ns] + [config reroute_spread_ns]}]]
            set model [abutfix::layout::build $block $abutfix::config $clock_cells]
            set found [identify $model $markers [dict get $context start_table]]
            foreach key [dict get $found deck_only] {
                set table [add_miss $table $model $key $found]
            }
            set weakpoints [dict get $found weakpoints]
            set unmapped [dict get $found unmapped]
            foreach weakpoint $weakpoints {
                set key [lrange $weakpoint 0 1]
                if {![dict exists $history $key]} {
                    dict set history $key [dict create found_round $round]
                }
                if {$key in [dict get $found deck_only]} {
                    dict set history $key table_miss 1
                }
            }
        } else {
            dict set database reason "[expr {[dict get $database round] ? "round [dict get $database round] committed" : "no round committed"}],\
                round $round dropped: [dict get $deal reason]"
        }
        set round_seconds [dict create solve $solve_seconds predict $predict_seconds \
                               eco [dict get $deal seconds eco] check [dict get $deal seconds check] \
                               total [format %.1f [expr {[abutfix::now] - $round_start}]]]
        lappend rounds_report [dict create round $round windows [llength $windows] matches_in $matches_in \
            matches_out [expr {[llength $weakpoints] + [llength $unmapped]}] \
            deck_markers [llength [read_markers $current_markers]] moves $move_counts \
            applied [llength [dict get $eco applied]] taken_back [llength [dict get $eco taken_back]] \
            dropped [llength [dict_value $eco dropped {}]] \
            router_violations [dict get $eco violations] router_violations_left [dict_value $eco violations_left [dict get $eco violations]] \
            rerouted_nets [dict get $eco rerouted] \
            router_iterations [join [lindex [dict_value $eco iterations {}] 0] ,] \
            {*}[abutfix::eco::figures $eco [expr {$clip eq "" ? "not run, no stock_deck in the configuration" : ""}]] \
            wirelength_um [wirelength [dict get $chosen db] $work [dict get $chosen label]] slack $timing_report \
            prediction [dict get $prediction report] routes [dict get $deal routes] \
            outcome [dict get $deal outcome] outcome_reason [dict get $deal reason] \
            calibration [dict get $chosen calibration] seconds $round_seconds]
        set verdict [expr {$committed ? "committed" : "dropped"}]
        abutfix::note "round $round $verdict: [dict get $deal reason];\
            [llength [read_markers $current_markers]] deck markers left in the [expr {$committed ? "round's" : "input"}] database"
        abutfix::note "budget: [format %.1f [expr {[option minutes] - [minutes_used]}]] min left"

        # A round whose last route named no window and was dropped lost by the router's reshaping of that batch,
        # which the same states would give again: every window of that route is solved again without its state
        if {!$committed && [dict size [dict get $chosen named]] == 0} {
            set last_batch [dict get $eco applied]
            foreach group $groups {
                if {[dict get $group id] in $last_batch} {
                    exclude_states exclude $group
                }
            }
            if {[llength $last_batch] == 0 && [dict size $named] == 0 && [llength $rejected] == 0} {
                abutfix::note "round $round was dropped with no window routed or named, so the next batch would be the same; the repair ends"
                break
            }
            abutfix::note "round $round was dropped after a route that named no window: the states of its\
                [llength $last_batch] routed windows are excluded in the next round"
        }
    }

    # Reasons of what is left
    abutfix::timed reason_seconds {
        set residuals [reasons $model $weakpoints $unmapped $history $table $last_round $rounds $budget_ended]
    }
    seconds reasons $reason_seconds

    # Outputs
    file copy $current_db [abutfix::stage_path final.odb]
    file copy $current_def [abutfix::stage_path final.def]
    file copy $current_gds [abutfix::stage_path final.gds]
    file copy $current_markers [abutfix::stage_path markers_final.tsv]
    write_changes [abutfix::stage_path changes.tsv] $start_placement [abutfix::layout::placement $block] $residuals
    write_residuals [abutfix::stage_path residuals.tsv] $residuals
    abutfix::eco::write_nets [abutfix::stage_path rerouted_nets.txt] $rerouted
    set fill [fill_figures $start_placement [abutfix::layout::placement $block]]
    abutfix::note "database handed back: [expr {[dict get $database round] ? "round [dict get $database round]" : "the start"}]\
        ([dict get $database reason])"
    set final [dict create deck_matches [llength [read_markers $current_markers]] residuals [reason_counts $residuals] \
                   fill $fill database $database \
                   budget [dict create minutes [option minutes] used_minutes [format %.1f [minutes_used]] \
                               rounds_left [expr {$rounds - $last_round}]] \
                   wirelength_um [wirelength $current_db $work final] \
                   start_wirelength_um [wirelength $start_db $work start] slack $final_slack \
                   seconds [format %.1f [expr {[abutfix::now] - $run_start}]]]
    set report [dict create command repair identification $identification packed $packed]
    write_report $report $rounds_report [dict get $context seconds] $final
    set counts [dict get $final residuals]
    abutfix::note "repair done: [dict get $final deck_matches] deck markers left, residuals\
        [expr {[dict size $counts] ? $counts : {none}}]"
    abutfix::stage_commit [info exists ::env(ABUTFIX_KEEP_WORK)]

    check_residuals $residuals
}

# Fail a run that leaves weakpoints for reasons that the bar does not excuse
proc abutfix::repair::check_residuals {residuals} {
    variable excused
    set counted 0
    foreach residual $residuals {
        if {[lindex $residual 5] ni $excused} {
            incr counted
        }
    }
    if {$counted > 0} {
        abutfix::bar_failed "$counted weakpoints are left for reasons that count against the bar; see residuals.tsv"
    }
}

proc abutfix::repair::dict_value {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

# Add a deck-only pair to the run's table
proc abutfix::repair::add_miss {table model key found} {
    lassign $key left right
    set left_cell [dict get $model cells $left]
    set right_cell [dict get $model cells $right]
    set known [abutfix::table::verdict $table [dict get $left_cell master] [dict get $left_cell orient] \
                   [dict get $right_cell master] [dict get $right_cell orient]]
    foreach weakpoint [dict get $found weakpoints] {
        if {[lrange $weakpoint 0 1] eq $key} {
            foreach rule [lindex $weakpoint 2] {
                if {$rule in $known} {
                    continue
                }
                set table [abutfix::table::add_flag $table [dict get $left_cell master] [dict get $left_cell orient] \
                               [dict get $right_cell master] [dict get $right_cell orient] $rule]
            }
        }
    }
    return $table
}

# Pin access of the cells' candidate states, analysed in a child session
proc abutfix::repair::access {model names period shift work label} {
    access_keys [abutfix::layout::access_wanted $model $names $period $shift] $period $work $label
}

proc abutfix::repair::access_keys {wanted period work label} {
    variable context
    if {[dict size $wanted] == 0} {
        return
    }
    set prefix [file join $work access.$label]
    set block [ord::get_db_block]
    abutfix::write_job $prefix.job [dict create db [dict get $context start_db] wanted $wanted period $period \
        min_layer [config min_layer] max_layer [config max_layer] out $prefix.tsv threads [abutfix::threads]]
    abutfix::timed seconds {
        set status [abutfix::run_jobs [list [list "pin access $label" [abutfix::child _access $prefix.job] $prefix.log]] 1]
    }
    seconds access $seconds
    if {[dict get $status "pin access $label"] != 0 || ![file exists $prefix.tsv]} {
        error "pin access analysis failed; see $prefix.log"
    }
    abutfix::layout::access_store $prefix.tsv
}

# Solver input of a window
proc abutfix::repair::problem {model window penalties period} {
    set block [ord::get_db_block]
    set segment_index [dict get $window segment]
    set segment [lindex [dict get $model segments] $segment_index]
    set row [lindex [dict get $model rows] [dict get $segment row]]
    set order [abutfix::layout::movable $model $segment_index]
    set first [dict get $window first]
    set last [dict get $window last]
    set names [lrange $order $first $last]
    lassign [abutfix::layout::span $model $segment_index $order $first $last] lo hi
    set left [expr {$first > 0 ? [lindex $order [expr {$first - 1}]] : [dict get $segment left]}]
    set right [expr {$last < [llength $order] - 1 ? [lindex $order [expr {$last + 1}]] : [dict get $segment right]}]
    set shift [config shift_sites]

    set cells {}
    set nets [dict create]
    foreach name $names {
        set cell [dict get $model cells $name]
        set site [dict get $cell site]
        set sites {}
        for {set s [expr {max($lo, $site - $shift)}]} {$s <= min($hi - [dict get $cell width], $site + $shift)} {incr s} {
            lappend sites $s
        }
        set pins [abutfix::layout::cell_pins $block $name]
        foreach pin $pins {
            dict set nets [lindex $pin 0] 1
        }
        lappend cells [dict create name $name master [dict get $cell master] width [dict get $cell width] \
                           site $site orient [dict get $cell orient] fixed 0 \
                           penalty [dict_value $penalties $name 0.0] pins $pins \
                           denied [expr {$period eq "" ? {} : [abutfix::layout::denied $model $name $sites $period]}]]
    }

    # Span of each net over its pins outside the window
    set spans [dict create]
    foreach net [dict keys $nets] {
        set xs {}
        foreach pin [abutfix::layout::net_pins $block $net] {
            lassign $pin owner x
            if {$owner ni $names} {
                lappend xs $x
            }
        }
        if {[llength $xs] > 0} {
            dict set spans $net [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        }
    }
    return [dict create row_orient [dict get $row orient] y [dict get $row y] segment $segment_index lo $lo hi $hi \
                x0_dbu [dict get $row x0] \
                site_dbu [dict get $model step] left [abutfix::layout::neighbour $model $left] \
                right [abutfix::layout::neighbour $model $right] cells $cells nets $spans]
}

# Solve every window of a round, or only the windows numbered in only
# Returns {groups outcomes spans}: the groups to route, for each weakpoint the
# solver's last result, and the sites that each window reserved.
proc abutfix::repair::solve_round {model windows table penalties exclude period round serial_var {only {}} {reserved {}}} {
    variable weights
    upvar 1 $serial_var serial
    set groups {}
    set outcomes [dict create]
    set spans [dict create]
    set id 0
    foreach window $windows {
        incr id
        if {[llength $only] > 0 && $id ni $only} {
            continue
        }
        set problem [problem $model $window $penalties $period]
        set segment [dict get $window segment]
        set keys [lmap point [dict get $window weakpoints] {lrange $point 0 1}]
        set options [dict create shift_sites [config shift_sites] swaps 1 weights $weights \
                         exclude [exclusions $exclude $problem]]
        if {[llength [dict get $problem cells]] == 0} {
            set result [refill $problem $table]
        } else {
            set result [abutfix::solve::window $table $problem $options]
        }

        # Evict one cell from a window that stays flagged
        set evicted ""
        if {[dict get $result status] ne "clean" && [llength [dict get $problem cells]] > 1} {
            set eviction [evict $model $problem $table $penalties $options $reserved $period]
            if {$eviction ne ""} {
                lassign $eviction result evicted
            }
        }
        lappend ::abutfix::repair::window_log [list $round $id [dict get $problem segment] [dict get $problem lo] \
            [dict get $problem hi] [lmap cell [dict get $problem cells] {dict get $cell name}] [dict get $result status] \
            [dict get $result flagged] [dict_value $result states 0] $keys]
        foreach key $keys {
            dict set outcomes $key [dict create status [dict get $result status] \
                access_limited [dict_value $result access_limited 0] states [dict_value $result states 0]]
        }
        dict lappend reserved $segment [list [dict get $problem lo] [dict get $problem hi]]
        dict lappend spans $id [list $segment [dict get $problem lo] [dict get $problem hi]]

        # Keep a flagged result only when it leaves fewer flags than the window had
        set status [dict get $result status]
        if {$status eq "none" || ($status eq "dirty" && [llength [dict get $result flagged]] >= [llength $keys])} {
            continue
        }
        set group [group_of $model $problem $result $evicted $round $table serial]
        if {$group eq ""} {
            continue
        }
        dict set group id $id
        dict set group weakpoints $keys
        if {$evicted ne ""} {
            dict lappend reserved [dict get $evicted segment] [list [dict get $evicted lo] [dict get $evicted hi]]
            dict lappend spans $id [list [dict get $evicted segment] [dict get $evicted lo] [dict get $evicted hi]]
        }
        lappend groups $group
    }
    return [list $groups $outcomes $spans]
}

# Window log of a round, for the work folder
proc abutfix::repair::write_windows {path} {
    variable window_log
    set channel [open $path w]
    puts $channel [join {round window segment lo hi cells status flagged states weakpoints} \t]
    foreach entry $window_log {
        puts $channel [join $entry \t]
    }
    close $channel
    set window_log {}
}

proc abutfix::repair::exclusions {exclude problem} {
    set result {}
    foreach cell [dict get $problem cells] {
        set name [dict get $cell name]
        if {[dict exists $exclude $name]} {
            foreach state [dict get $exclude $name] {
                lappend result [list $name {*}$state]
            }
        }
    }
    return $result
}

# Fill a window that holds no movable cell
proc abutfix::repair::refill {problem table} {
    lassign [dict get $problem left] left_master left_orient
    lassign [dict get $problem right] right_master right_orient
    set lo [dict get $problem lo]
    lassign [abutfix::table::fill_best $table $left_master $left_orient $right_master $right_orient \
                 [expr {[dict get $problem hi] - $lo}] [dict get $problem row_orient]] flags chain rules
    set fills {}
    set site $lo
    foreach fill $chain {
        lassign $fill master orient
        lappend fills [list $site $master $orient]
        foreach entry [dict get $table fills] {
            if {[lindex $entry 0] eq $master} {
                incr site [lindex $entry 1]
            }
        }
    }
    return [dict create status [expr {$flags ? "dirty" : "clean"}] cells {} fills $fills flagged {} states 0]
}

# Eviction of one cell to the nearest free run of another segment
# Returns {result target}, the window's result without the cell and the
# target as {name segment lo hi site orient fills}, or empty.
proc abutfix::repair::evict {model problem table penalties options reserved period} {
    set block [ord::get_db_block]
    set radius [expr {round([config evict_radius_um] * [dict get $model dbu])}]
    set cells [dict get $problem cells]

    # Order candidates by the pins they carry; critical cells stay
    # A cell is critical when its own slack, counted from zero, is inside the guard band. The band counted from the
    # worst slack covers most cells of a block that meets timing, and would leave nothing to evict.
    variable context
    set known [dict exists $context critical]
    set critical [expr {$known ? [dict get $context critical] : {}}]
    set candidates {}
    set index 0
    foreach cell $cells {
        set stays [expr {$known ? [dict exists $critical [dict get $cell name]] : [dict get $cell penalty] > 0}]
        if {!$stays} {
            lappend candidates [list $index [llength [dict get $cell pins]]]
        }
        incr index
    }
    foreach candidate [lsort -integer -index 1 $candidates] {
        set index [lindex $candidate 0]
        set cell [lindex $cells $index]
        set name [dict get $cell name]
        set rest [dict replace $problem cells [lreplace $cells $index $index]]
        if {[llength [dict get $rest cells]] == 0} {
            continue
        }
        set result [abutfix::solve::window $table $rest $options]
        if {[dict get $result status] ne "clean"} {
            continue
        }
        set target [target $model $name $table $reserved $radius $period]
        if {$target ne ""} {
            return [list $result $target]
        }
    }
    return ""
}

# Nearest free run that takes a cell cleanly
proc abutfix::repair::target {model name table reserved radius period} {
    variable context
    variable evict_serial
    set cell [dict get $model cells $name]
    set home_row [lindex [dict get $model rows] [dict get $cell row]]
    set step [dict get $model step]
    set home_x [dict get $cell x]
    set home_y [dict get $cell y]
    set width [dict get $cell width]
    set runs {}
    set index 0
    foreach segment [dict get $model segments] {
        set row [lindex [dict get $model rows] [dict get $segment row]]
        set dy [expr {abs([dict get $row y] - $home_y)}]
        if {$index == [dict get $cell segment] || $dy > $radius} {
            incr index
            continue
        }

        # Runs of fill or empty sites between movable cells
        set start [dict get $segment lo]
        set left [dict get $segment left]
        foreach item [concat [dict get $segment items] [list ""]] {
            if {$item ne "" && [dict get $model cells $item kind] eq "fill"} {
                continue
            }
            set end [expr {$item eq "" ? [dict get $segment hi] : [dict get $model cells $item site]}]
            set right [expr {$item eq "" ? [dict get $segment right] : $item}]
            if {$end - $start >= $width} {
                set x_start [expr {[dict get $row x0] + $start * $step}]
                set x_end [expr {[dict get $row x0] + $end * $step}]
                set dx [expr {$home_x < $x_start ? $x_start - $home_x : ($home_x > $x_end - $width * $step ? $home_x - ($x_end - $width * $step) : 0)}]
                if {$dx + $dy <= $radius && ![overlaps $reserved $index $start $end]} {
                    lappend runs [list [expr {$dx + $dy}] $index $start $end $left $right]
                }
            }
            if {$item ne ""} {
                set start [expr {[dict get $model cells $item site] + [dict get $model cells $item width]}]
                set left $item
            }
        }
        incr index
    }

    # Analyse pin access in the target rows, whose offsets to the track grids can differ from the home row's
    set nearest [lrange [lsort -integer -index 0 $runs] 0 9]
    set target_sites [dict create]
    if {$period ne ""} {
        set wanted {}
        foreach run $nearest {
            lassign $run distance segment_index lo hi
            set row_index [dict get [lindex [dict get $model segments] $segment_index] row]
            set sites {}
            for {set s $lo} {$s <= $hi - $width} {incr s} {
                lappend sites $s
            }
            dict set target_sites $segment_index,$lo $sites
            set wanted [abutfix::layout::access_wanted_at $model $name $row_index $sites $period $wanted]
        }
        if {[dict exists $context work]} {
            access_keys $wanted $period [dict get $context work] evict[incr evict_serial]
        }
    }

    # Try the nearest runs
    foreach run $nearest {
        lassign $run distance segment_index lo hi left right
        set row_index [dict get [lindex [dict get $model segments] $segment_index] row]
        set row [lindex [dict get $model rows] $row_index]
        set orient [dict get $row orient]
        set site [expr {min(max($lo, ($home_x - [dict get $row x0]) / $step), $hi - $width)}]
        set denied {}
        if {$period ne ""} {
            set denied [abutfix::layout::denied $model $name [dict get $target_sites $segment_index,$lo] $period $row_index]
        }
        set problem [dict create row_orient $orient y [dict get $row y] lo $lo hi $hi x0_dbu [dict get $row x0] site_dbu $step \
            left [abutfix::layout::neighbour $model $left] right [abutfix::layout::neighbour $model $right] \
            cells [list [dict create name $name master [dict get $cell master] width $width site $site \
                             orient $orient fixed 0 penalty 0.0 pins {} denied $denied]] nets {}]
        set result [abutfix::solve::window $table $problem [dict create shift_sites [expr {$hi - $lo}] swaps 0]]
        if {[dict get $result status] eq "clean"} {
            lassign [lindex [dict get $result cells] 0] - new_site new_orient
            return [dict create name $name segment $segment_index lo $lo hi $hi row $row \
                        site $new_site orient $new_orient fills [dict get $result fills]]
        }
    }
    return ""
}

proc abutfix::repair::overlaps {reserved segment lo hi} {
    if {![dict exists $reserved $segment]} {
        return 0
    }
    foreach span [dict get $reserved $segment] {
        lassign $span a b
        if {$lo < $b && $a < $hi} {
            return 1
        }
    }
    return 0
}

# Moves and fill of one solved window, or empty when nothing changes
proc abutfix::repair::group_of {model problem result evicted round table serial_var} {
    upvar 1 $serial_var serial
    set step [dict get $model step]
    set x0 [dict get $problem x0_dbu]
    set moves {}
    set sites [dict create]
    set kinds [dict create]
    set start_order [lmap cell [dict get $problem cells] {dict get $cell name}]
    set final_order [lmap placed [lsort -integer -index 1 [dict get $result cells]] {lindex $placed 0}]
    set start_order [lmap name $start_order {expr {$name in $final_order ? $name : [continue]}}]
    foreach placed [dict get $result cells] {
        lassign $placed name site orient
        set cell [dict get $model cells $name]
        if {$site == [dict get $cell site] && $orient eq [dict get $cell orient]} {
            continue
        }
        lappend moves [list $name $orient [expr {$x0 + $site * $step}] [dict get $cell y] \
                           [dict get $cell orient] [dict get $cell x] [dict get $cell y]]
        dict set sites $name $site
        if {[lsearch -exact $start_order $name] != [lsearch -exact $final_order $name]} {
            dict set kinds $name swap
        } else {
            dict set kinds $name [expr {$site == [dict get $cell site] ? "flip" : "shift"}]
        }
    }

    # Fill of the window, changed only where it differs
    set removes {}
    set inserts {}
    set old_fill [dict create]
    foreach name [fills_of $model $problem] {
        set cell [dict get $model cells $name]
        dict set old_fill "[dict get $cell site] [dict get $cell master] [dict get $cell orient]" $name
    }
    set new_fill [dict create]
    foreach fill [dict get $result fills] {
        dict set new_fill [join $fill " "] 1
    }

    # Keep the old fill of a gap whose two ends did not change, if the table calls it clean
    # Any other gap is filled again, keeping what it can of its old fill.
    set row_orient [dict get $problem row_orient]
    foreach gap [gaps $model $problem $result] {
        lassign $gap gap_lo gap_hi left right still
        set old_chain {}
        set covered $gap_lo
        dict for {key name} $old_fill {
            lassign $key site master orient
            if {$site >= $gap_lo && $site < $gap_hi} {
                lappend old_chain [list $site $master $orient [dict get $model cells $name width]]
            }
        }
        set old_chain [lsort -integer -index 0 $old_chain]
        set clean $still
        set previous $left
        foreach fill $old_chain {
            lassign $fill site master orient width
            if {$site != $covered} {
                set clean 0
                break
            }
            if {[llength $previous] > 0 && [llength [abutfix::table::verdict $table {*}$previous $master $orient]] > 0} {
                set clean 0
            }
            set previous [list $master $orient]
            incr covered $width
        }
        if {$clean && ($covered != $gap_hi || ([llength $previous] > 0 && [llength $right] > 0
                && [llength [abutfix::table::verdict $table {*}$previous {*}$right]] > 0))} {
            set clean 0
        }
        set chain [lmap fill $old_chain {lrange $fill 0 2}]
        if {!$clean} {
            set offsets [lmap fill $old_chain {list [expr {[lindex $fill 0] - $gap_lo}] {*}[lrange $fill 1 2]}]
            lassign [abutfix::table::fill_kept $table {*}[pad $left] {*}[pad $right] [expr {$gap_hi - $gap_lo}] \
                         $row_orient $offsets] - refilled
            set chain {}
            set site $gap_lo
            foreach fill $refilled {
                lassign $fill master orient
                lappend chain [list $site $master $orient]
                incr site [abutfix::solve::Width $table $master]
            }
        }
        foreach key [dict keys $new_fill] {
            if {[lindex $key 0] >= $gap_lo && [lindex $key 0] < $gap_hi} {
                dict unset new_fill $key
            }
        }
        foreach fill $chain {
            dict set new_fill [join $fill " "] 1
        }
    }
    dict for {key name} $old_fill {
        if {![dict exists $new_fill $key]} {
            set cell [dict get $model cells $name]
            lappend removes [list $name [dict get $cell master] [dict get $cell orient] [dict get $cell x] [dict get $cell y]]
        }
    }
    set y [dict get $problem y]
    dict for {key -} $new_fill {
        if {![dict exists $old_fill $key]} {
            lassign $key site master orient
            lappend inserts [list abutfix_fill_${round}_[incr serial] $master $orient [expr {$x0 + $site * $step}] $y]
        }
    }

    # The evicted cell and its target's fill
    if {$evicted ne ""} {
        set name [dict get $evicted name]
        set cell [dict get $model cells $name]
        set row [dict get $evicted row]
        lappend moves [list $name [dict get $evicted orient] [expr {[dict get $row x0] + [dict get $evicted site] * $step}] \
                           [dict get $row y] [dict get $cell orient] [dict get $cell x] [dict get $cell y]]
        dict set sites $name [dict get $evicted site]
        dict set kinds $name evict
        foreach fill [dict get $evicted fills] {
            lassign $fill site master orient
            lappend inserts [list abutfix_fill_${round}_[incr serial] $master $orient \
                                 [expr {[dict get $row x0] + $site * $step}] [dict get $row y]]
        }
        foreach fill_name [abutfix::layout::fills_in $model [dict get $evicted segment] [dict get $evicted lo] [dict get $evicted hi]] {
            set fill_cell [dict get $model cells $fill_name]
            lappend removes [list $fill_name [dict get $fill_cell master] [dict get $fill_cell orient] \
                                 [dict get $fill_cell x] [dict get $fill_cell y]]
        }
    }
    if {[llength $moves] == 0 && [llength $removes] == 0 && [llength $inserts] == 0} {
        return ""
    }
    set fill_count [expr {[llength $inserts] > 0 || [llength $removes] > 0}]
    return [dict create moves $moves removes $removes inserts $inserts sites $sites kinds $kinds fill $fill_count \
                swapped [dict_value $result swapped 0]]
}

# Gaps between the cells of a result as {lo hi left right still}, still when both ends stand where they stood
proc abutfix::repair::gaps {model problem result} {
    set items [list [list [dict get $problem lo] [dict get $problem left] 1 0]]
    foreach placed [lsort -integer -index 1 [dict get $result cells]] {
        lassign $placed name site orient
        set cell [dict get $model cells $name]
        set still [expr {$site == [dict get $cell site] && $orient eq [dict get $cell orient]}]
        lappend items [list $site [list [dict get $cell master] $orient] $still [dict get $cell width]]
    }
    lappend items [list [dict get $problem hi] [dict get $problem right] 1 0]
    set result_gaps {}
    for {set i 1} {$i < [llength $items]} {incr i} {
        lassign [lindex $items [expr {$i - 1}]] left_site left left_still left_width
        lassign [lindex $items $i] right_site right right_still
        set gap_lo [expr {$left_site + $left_width}]
        if {$right_site > $gap_lo} {
            lappend result_gaps [list $gap_lo $right_site $left $right [expr {$left_still && $right_still}]]
        }
    }
    return $result_gaps
}

# Neighbour as {master orient}, with empty fields at a row end
proc abutfix::repair::pad {neighbour} {
    return [expr {[llength $neighbour] == 0 ? {{} {}} : $neighbour}]
}

proc abutfix::repair::fills_of {model problem} {
    return [abutfix::layout::fills_in $model [dict get $problem segment] [dict get $problem lo] [dict get $problem hi]]
}

proc abutfix::repair::changes_of {group} {
    set changes {}
    foreach fill [dict get $group removes] {
        lappend changes [list remove [lindex $fill 0]]
    }
    foreach move [dict get $group moves] {
        lappend changes [list move {*}[lrange $move 0 3]]
    }
    foreach fill [dict get $group inserts] {
        lappend changes [list insert {*}$fill]
    }
    return $changes
}

# A push is a shift of a cell on neither side of a weakpoint, made to give a fix room; pushes count among the shifts too
proc abutfix::repair::move_counts {groups} {
    set counts [dict create flip 0 shift 0 swap 0 evict 0 push 0 fill 0]
    foreach group $groups {
        set weak_cells [concat {*}[dict_value $group weakpoints {}]]
        dict for {name kind} [dict get $group kinds] {
            dict incr counts $kind
            if {$kind eq "shift" && $name ni $weak_cells} {
                dict incr counts push
            }
        }
        dict incr counts fill [expr {[llength [dict get $group inserts]] + [llength [dict get $group removes]]}]
    }
    return $counts
}

# Batch timing prediction
# Each pass predicts the whole batch at every scene. A window whose pins are predicted to lose more than their
# allowance at any scene is solved again without its states, and after the last pass it is dropped. Returns
# {groups report scenes files}.
proc abutfix::repair::predict {plain solve db label work round exclude_var history_var serial_var} {
    variable prediction_passes
    upvar 1 $exclude_var exclude $history_var history $serial_var serial
    set changed 0
    set dropped 0
    set passes 0
    set scenes [dict create]
    set files [dict create]
    for {set pass 1} {$pass <= $prediction_passes} {incr pass} {
        set groups $plain
        if {[llength $groups] == 0} {
            break
        }
        set passes $pass

        # Predict every scene in parallel
        set moves {}
        foreach group $groups {
            foreach move [dict get $group moves] {
                lappend moves [list [dict get $group id] {*}[lrange $move 0 3]]
            }
        }
        set extra [dict create]
        foreach scene [abutfix::config::scenes $abutfix::config] {
            lassign $scene mode corner
            dict set extra $mode/$corner [dict create moves $moves \
                spef [abutfix::timing::spef_of $abutfix::config $work $label $mode $corner]]
        }
        set pass_label round$round.predict$pass
        set statuses [abutfix::run_jobs [abutfix::timing::jobs $abutfix::config $db $work $pass_label 0 $extra]]
        set predicted [abutfix::timing::collect $abutfix::config $work $pass_label $statuses 0]

        # Windows that lose more than their allowance
        set failing [dict create]
        set files [dict create]
        set scenes [dict get $predicted scenes]
        foreach scene [dict keys [dict get $predicted scenes]] {
            lassign [split $scene /] mode corner
            set path [file join $work $pass_label.$mode.$corner.predict]
            dict set files $scene $path
            foreach id [over_allowance $path [dict get $abutfix::repair::context start_timing scenes $scene]] {
                dict set failing $id 1
            }
        }
        set candidates [lmap group $groups {
            expr {[dict exists $failing [dict get $group id]] ? [dict get $group id] : [continue]}
        }]
        abutfix::note "round $round: prediction pass $pass, [llength $candidates] of [llength $groups] windows lose more than their allowance"
        if {[llength $candidates] == 0} {
            break
        }

        # Exclude their states and solve them again, or drop them after the last pass
        foreach group $groups {
            if {[dict get $group id] ni $candidates} {
                continue
            }
            exclude_states exclude $group
            foreach key [dict get $group weakpoints] {
                if {[dict exists $history $key]} {
                    dict set history $key timing_rejects [expr {[dict_value [dict get $history $key] timing_rejects 0] + 1}]
                }
            }
        }
        set kept [lmap group $plain {expr {[dict get $group id] in $candidates ? [continue] : $group}}]
        if {$pass == $prediction_passes} {
            incr dropped [llength $candidates]
            set plain $kept
            set groups $plain
            break
        }
        set reserved [dict create]
        dict for {id id_spans} [dict get $solve spans] {
            if {$id in $candidates} {
                continue
            }
            foreach span $id_spans {
                lassign $span segment lo hi
                dict lappend reserved $segment [list $lo $hi]
            }
        }
        lassign [solve_round [dict get $solve model] [dict get $solve windows] [dict get $solve table] \
                     [dict get $solve penalties] $exclude [dict get $solve period] $round serial $candidates $reserved] \
            again outcomes
        write_windows [file join $work round$round.windows$pass.tsv]
        dict for {key outcome} $outcomes {
            if {[dict exists $history $key]} {
                dict set history $key solve $outcome
            }
        }
        incr changed [llength $again]
        incr dropped [expr {[llength $candidates] - [llength $again]}]
        set plain [concat $kept $again]
    }

    # Predicted worst slack of each scene, without the windows dropped after the last pass
    set routed [lmap group $groups {dict get $group id}]
    set worst [dict create]
    dict for {scene summary} $scenes {
        lassign [predicted_worst [dict get $files $scene] $routed] setup hold
        dict set worst $scene predicted_setup_wns_ns [format %.4f [expr {min($setup, [dict get $summary setup_wns_ns])}]]
        dict set worst $scene predicted_hold_wns_ns [format %.4f [expr {min($hold, [dict get $summary hold_wns_ns])}]]
    }
    return [dict create groups $groups scenes $worst files $files \
                report [dict create passes $passes windows_changed $changed windows_dropped $dropped]]
}

# Lines of a prediction file as {inst pin kind ids setup setup_change hold hold_change}
proc abutfix::repair::prediction_lines {path} {
    set channel [open $path]
    set lines {}
    foreach line [split [read $channel] \n] {
        if {$line eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 8} {
            error "prediction file $path has a line that does not parse: $line"
        }
        lappend lines [lreplace $fields 3 3 [split [lindex $fields 3] ,]]
    }
    close $channel
    return $lines
}

# Windows of a scene with a pin that is predicted to lose more than its allowance
# A pin may lose only its slack above the start's worst slack (or above zero, where the start fails) less the
# noise, which is the reroute spread and the prediction margin. A predicted loss inside the margin cannot be told
# from the prediction's own error, and a real one is left to the take-back. Losses under 0.1 ps are rounding.
proc abutfix::repair::over_allowance {path start} {
    set noise [expr {[config reroute_spread_ns] + [config prediction_margin_ns]}]
    set floors [list [expr {max([dict get $start setup_wns_ns], 0.0) - $noise}] \
                    [expr {max([dict get $start hold_wns_ns], 0.0) - $noise}]]
    set ids [dict create]
    foreach line [prediction_lines $path] {
        lassign $line inst pin kind pin_ids
        foreach index {0 1} {
            set slack [lindex $line [expr {4 + 2 * $index}]]
            set change [lindex $line [expr {5 + 2 * $index}]]
            if {$slack eq "-"} {
                continue
            }
            set loss [expr {-$change}]
            set allowance [expr {$slack - [lindex $floors $index]}]
            if {$loss > 0.0001 && $loss > $allowance} {
                foreach id $pin_ids {
                    dict set ids $id 1
                }
            }
        }
    }
    return [dict keys $ids]
}

proc abutfix::repair::predicted_worst {path routed} {
    set worst {1e30 1e30}
    foreach line [prediction_lines $path] {
        set ids [lindex $line 3]
        if {[llength [lmap id $ids {expr {$id in $routed ? $id : [continue]}}]] == 0} {
            continue
        }
        foreach index {0 1} {
            set slack [lindex $line [expr {4 + 2 * $index}]]
            if {$slack ne "-"} {
                lset worst $index [expr {min([lindex $worst $index], $slack + [lindex $line [expr {5 + 2 * $index}]])}]
            }
        }
    }
    return $worst
}

# Exclude the states that a group gave its cells
proc abutfix::repair::exclude_states {exclude_var group} {
    upvar 1 $exclude_var exclude
    foreach move [dict get $group moves] {
        lassign $move name orient
        dict lappend exclude $name [list [dict get $group sites $name] $orient]
    }
}

# Job fields for every scene
proc abutfix::repair::scene_fields {args} {
    set result [dict create]
    foreach scene [abutfix::config::scenes $abutfix::config] {
        dict set result [join $scene /] [dict create {*}$args]
    }
    return $result
}

# Job fields of a round's timing: the pins that the prediction watched, and the limits of lost paths
# The limits reach the change error above the start's worst slack, where a changed endpoint counts as lost too.
proc abutfix::repair::check_fields {files start} {
    set result [dict create]
    dict for {scene summary} [dict get $start scenes] {
        set limits [dict create]
        foreach kind {setup hold} {
            dict set limits $kind [expr {max([dict get $summary ${kind}_wns_ns] + [config change_error_ns], 0.0)}]
        }
        dict set result $scene limits $limits
        if {[dict exists $files $scene]} {
            set path [dict get $files $scene].pins
            set channel [open $path w]
            foreach line [prediction_lines [dict get $files $scene]] {
                puts $channel [join [lrange $line 0 1] \t]
            }
            close $channel
            dict set result $scene watch $path
        }
    }
    return $result
}

# Endpoints below the limits of a label, as scene to {kind endpoint slack nets}
proc abutfix::repair::read_lost {work label} {
    set result [dict create]
    foreach scene [abutfix::config::scenes $abutfix::config] {
        lassign $scene mode corner
        set path [file join $work $label.$mode.$corner.lost]
        if {![file exists $path]} {
            error "the timing of $label at $mode/$corner wrote no list of paths $path"
        }
        set channel [open $path]
        set lines {}
        foreach line [split [read $channel] \n] {
            if {$line eq ""} {
                continue
            }
            set fields [split $line \t]
            if {[llength $fields] ni {4 5 6} || [lindex $fields 0] ni {setup hold}
                    || ![string is double -strict [lindex $fields 2]]} {
                error "path list $path has a line that does not parse: $line"
            }
            # A line without the capture side's or the common nets counts every net on the launch side
            lappend lines [lrange [concat $fields {{} {}}] 0 5]
        }
        close $channel
        dict set result $mode/$corner $lines
    }
    return $result
}

# Predicted against measured slack change at the sinks of the routed windows' nets
# Each sink counts once, with the larger of its setup and hold errors.
proc abutfix::repair::calibrate {files work label applied} {
    set result [dict create]
    dict for {scene path} $files {
        lassign [split $scene /] mode corner
        set watch_path [file join $work $label.$mode.$corner.watch]
        if {![file exists $watch_path]} {
            error "the timing of $label at $scene wrote no slack of the predicted pins"
        }
        set measured [dict create]
        set channel [open $watch_path]
        foreach line [split [read $channel] \n] {
            if {$line ne ""} {
                lassign [split $line \t] inst pin setup hold
                dict set measured $inst\t$pin [list $setup $hold]
            }
        }
        close $channel
        set errors {}
        foreach line [prediction_lines $path] {
            lassign $line inst pin kind ids
            if {$kind ne "sink" || [llength [lmap id $ids {expr {$id in $applied ? [continue] : $id}}]] > 0} {
                continue
            }
            set worst -1
            foreach index {0 1} {
                set slack [lindex $line [expr {4 + 2 * $index}]]
                set change [lindex $line [expr {5 + 2 * $index}]]
                set after [lindex [dict get $measured $inst\t$pin] $index]
                if {$slack ne "-" && $after ne "-"} {
                    set worst [expr {max($worst, abs($change - ($after - $slack)))}]
                }
            }
            if {$worst >= 0} {
                lappend errors $worst
            }
        }
        set errors [lsort -real $errors]
        set count [llength $errors]
        if {$count == 0} {
            dict set result $scene [dict create sinks 0 median_error_ns 0.0 p95_error_ns 0.0 worst_error_ns 0.0]
            continue
        }
        dict set result $scene [dict create sinks $count \
            median_error_ns [format %.4f [lindex $errors [expr {$count / 2}]]] \
            p95_error_ns [format %.4f [lindex $errors [expr {min($count - 1, int(ceil(0.95 * $count)) - 1)}]]] \
            worst_error_ns [format %.4f [lindex $errors end]]]
    }
    return $result
}

# Windows that a route loses timing on
# A scene whose worst or total setup or hold slack fell below the start by more than rounding has lost
# paths: those to endpoints below the start's worst slack, and for the total, failing endpoints that got worse. An
# endpoint whose slack changed is lost as well when its slack less the change error is below the start's worst slack.
# A window is named when a net on one of its moved pins lies on such a path, or runs beside one with a coupling
# that changed since the start. Returns {ids scenes coupled losses}, where coupled counts the windows found by
# coupling alone and losses gives each window's worst path as {kind scene loss_ns}, its slack less the start's worst
# slack (or, for a failing endpoint that got worse, less its own start slack).
proc abutfix::repair::losing_windows {timing groups applied work label} {
    variable context
    variable coupling_floor_ff
    variable rounding_ns

    # The bar counts a loss against the same run's unedited reroute, which can lose less than the calibrated spread,
    # so only rounding is allowed here
    set spread $rounding_ns
    set error [dict_value $abutfix::config change_error_ns 0.0]
    set lost [read_lost $work $label]
    set start_lost [dict get $context start_lost]
    set nets [dict create]
    set scene_nets [dict create]
    set scenes {}
    # Worst path of each scene and net, as {loss kind scene}
    set worst [dict create]
    # For each scene and net of a lost path, the sign of a coupling change that makes the loss worse: more
    # capacitance slows the data path and the launch clock, which costs setup and helps hold, and slows the capture
    # clock, which helps setup and costs hold. A net on both sides is given 0.
    set harm [dict create]
    dict for {scene summary} [dict get $timing scenes] {
        set start [dict get $context start_timing scenes $scene]
        set scene_lost 0
        foreach kind {setup hold} {
            set start_wns [dict get $start ${kind}_wns_ns]
            set tns_lost [expr {[dict get $summary ${kind}_tns_ns] < [dict get $start ${kind}_tns_ns] - $spread}]
            set before [dict create]
            foreach entry [dict get $start_lost $scene] {
                lassign $entry entry_kind endpoint slack
                if {$entry_kind eq $kind} {
                    dict set before $endpoint $slack
                }
            }
            foreach entry [dict get $lost $scene] {
                lassign $entry entry_kind endpoint slack path_nets capture_nets common_nets
                if {$entry_kind ne $kind} {
                    continue
                }

                # An endpoint that the start did not list lay above the start's worst slack by more than the change
                # error, so one that is now within it has changed
                set listed [dict exists $before $endpoint]
                set old [expr {$listed ? [dict get $before $endpoint] : 0.0}]
                set changed [expr {!$listed || abs($slack - $old) > $spread}]
                set below [expr {$changed && $slack - $error < $start_wns - $spread}]
                set worse [expr {$tns_lost && $slack < 0 && $slack < min($old, 0.0) - $spread}]
                if {!$below && !$worse} {
                    continue
                }
                set loss [expr {$below ? $slack - $start_wns : $slack - min($old, 0.0)}]
                if {$worse} {
                    set loss [expr {min($loss, $slack - min($old, 0.0))}]
                }
                set scene_lost 1
                set capture [dict create]
                foreach net [split $capture_nets " "] {
                    dict set capture $net -1
                }
                foreach net [split $common_nets " "] {
                    dict set capture $net 0
                }
                foreach net [split $path_nets " "] {
                    if {$net eq ""} {
                        continue
                    }
                    dict set nets $net 1
                    dict set scene_nets $scene $net 1
                    set side [expr {[dict exists $capture $net] ? [dict get $capture $net] : 1}]
                    set sign [expr {$side * ($kind eq "setup" ? 1 : -1)}]
                    set key [list $scene $net]
                    if {[dict exists $harm $key] && [dict get $harm $key] != $sign} {
                        set sign 0
                    }
                    dict set harm $key $sign
                    if {![dict exists $worst $key] || $loss < [lindex [dict get $worst $key] 0]} {
                        dict set worst $key [list $loss $kind $scene]
                    }
                }
            }
        }
        if {$scene_lost} {
            lappend scenes $scene
        }
    }
    if {[dict size $nets] == 0} {
        return [dict create ids {} scenes $scenes coupled 0 coupled_ids {} losses {}]
    }

    # Nets whose coupling to a lost path changed since the start in the direction of the loss
    # The ECO reroutes a net on a moved pin whole, and the router can lay it beside a clock trunk or a data net
    # that carries no moved pin. Each neighbour's changes are summed over the lost paths' nets with the sign that
    # makes the loss worse, so that a rerouted net whose coupling helped the path is left in place. Sums under the
    # floor are left out as extraction noise.
    # Only paths that lost more than the kit's reroute spread, the change error counted as a loss, are searched for
    # coupling: rerouting the same nets with no move reshapes them by up to that spread, so a smaller loss beside a
    # rerouted net cannot be told from it.
    set beside [dict create]
    set sums [dict create]
    set beside_worst [dict create]
    set coupling_spread [config reroute_spread_ns]
    dict for {scene path_nets} $scene_nets {
        lassign [split $scene /] mode corner
        set path_nets [lmap net [dict keys $path_nets] {
            expr {[lindex [dict get $worst [list $scene $net]] 0] - $error < -$coupling_spread - 1e-9 ? $net : [continue]}
        }]
        if {[llength $path_nets] == 0} {
            continue
        }
        set before [abutfix::timing::couplings [abutfix::timing::spef_of $abutfix::config $work start $mode $corner] $path_nets]
        set after [abutfix::timing::couplings [abutfix::timing::spef_of $abutfix::config $work $label $mode $corner] $path_nets]
        foreach net $path_nets {
            set old [expr {[dict exists $before $net] ? [dict get $before $net] : {}}]
            set new [expr {[dict exists $after $net] ? [dict get $after $net] : {}}]
            set sign [dict get $harm [list $scene $net]]
            foreach neighbour [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
                set change [expr {[dict_value $new $neighbour 0.0] - [dict_value $old $neighbour 0.0]}]
                set key [list $scene $neighbour]
                dict set sums $key [expr {[dict_value $sums $key 0.0] + $sign * $change}]
                set path_worst [dict get $worst [list $scene $net]]
                if {$sign * $change > 0 && (![dict exists $beside_worst $key]
                        || [lindex $path_worst 0] < [lindex [dict get $beside_worst $key] 0])} {
                    dict set beside_worst $key $path_worst
                }
            }
        }
    }
    dict for {key sum} $sums {
        if {$sum >= $coupling_floor_ff} {
            set neighbour [lindex $key 1]
            set entry [dict get $beside_worst $key]
            if {![dict exists $beside $neighbour] || [lindex $entry 0] < [lindex [dict get $beside $neighbour] 0]} {
                dict set beside $neighbour $entry
            }
        }
    }

    # Worst path of each bare net name
    set bare_nets [dict create]
    dict for {key entry} $worst {
        set bare [string map {\\ {}} [lindex $key 1]]
        if {![dict exists $bare_nets $bare] || [lindex $entry 0] < [lindex [dict get $bare_nets $bare] 0]} {
            dict set bare_nets $bare $entry
        }
    }

    # Windows with a moved pin on a lost path's net or on a net beside one
    set ids {}
    set coupled 0
    set coupled_ids {}
    set losses [dict create]
    set block [dict get $context block]
    foreach group $groups {
        set id [dict get $group id]
        if {$id ni $applied} {
            continue
        }
        set on_path 0
        set on_neighbour 0
        set window_worst ""
        foreach move [dict get $group moves] {
            foreach net [abutfix::layout::cell_nets [$block findInst [lindex $move 0]]] {
                set bare [string map {\\ {}} $net]
                set entry ""
                if {[dict exists $bare_nets $bare]} {
                    set on_path 1
                    set entry [dict get $bare_nets $bare]
                } elseif {[dict exists $beside $bare]} {
                    set on_neighbour 1
                    set entry [dict get $beside $bare]
                }
                if {$entry ne "" && ($window_worst eq "" || [lindex $entry 0] < [lindex $window_worst 0])} {
                    set window_worst $entry
                }
            }
        }
        if {$on_path || $on_neighbour} {
            lappend ids $id
            lassign $window_worst loss kind scene
            dict set losses $id [list $kind $scene [format %.4f $loss]]
        }
        if {!$on_path && $on_neighbour} {
            incr coupled
            lappend coupled_ids $id
        }
    }
    return [dict create ids $ids scenes $scenes coupled $coupled coupled_ids $coupled_ids losses $losses]
}

# Windows that a route names for the rules
# A window is named when a net on one of its moved pins carries a router violation left after the route or a new
# antenna violation. A violation on a net of no moved cell lies on a net that the router reshaped, and names every
# window with a rerouted net whose routed extent, grown by the neighbour halo, overlaps that net's. Returns a
# dictionary from window to its cause in words.
proc abutfix::repair::rule_windows {eco groups applied} {
    variable context
    set block [dict get $context block]
    set causes [dict create]
    foreach net [dict_value $eco antenna_nets {}] {
        dict set causes $net "new antenna violation on $net"
    }
    foreach net [dict_value $eco violation_nets {}] {
        dict set causes $net "router violation on $net"
    }
    if {[dict size $causes] == 0} {
        return {}
    }
    set halo [dict_value $abutfix::config neighbour_halo_um ""]
    if {$halo eq ""} {
        set halo 1.0
    }

    # Windows with a moved cell on a net with a violation
    set named [dict create]
    set moved_nets [dict create]
    foreach group $groups {
        set id [dict get $group id]
        if {$id ni $applied} {
            continue
        }
        foreach move [dict get $group moves] {
            foreach net [abutfix::layout::cell_nets [$block findInst [lindex $move 0]]] {
                dict set moved_nets $net 1
                if {[dict exists $causes $net] && ![dict exists $named $id]} {
                    dict set named $id [dict get $causes $net]
                }
            }
        }
    }

    # Windows whose rerouted nets lie about a reshaped neighbour with a violation
    set boxes [dict_value $eco group_boxes {}]
    dict for {net cause} $causes {
        if {[dict exists $moved_nets $net] || ![dict exists $eco net_boxes $net]} {
            continue
        }
        lassign [dict get $eco net_boxes $net] x1 y1 x2 y2
        dict for {id owned} $boxes {
            if {$id ni $applied || [dict exists $named $id]} {
                continue
            }
            foreach {owned_net box} $owned {
                lassign $box bx1 by1 bx2 by2
                if {$bx1 - $halo <= $x2 && $bx2 + $halo >= $x1 && $by1 - $halo <= $y2 && $by2 + $halo >= $y1} {
                    dict set named $id "[string map {{ on } { on neighbour }} $cause] beside $owned_net"
                    break
                }
            }
        }
    }
    return $named
}

# Moves of a group in words, as "flip a, shift b"
proc abutfix::repair::describe {group} {
    set words {}
    dict for {name kind} [dict get $group kinds] {
        lappend words "$kind $name"
    }
    if {[llength $words] == 0} {
        return fill
    }
    return [join $words ", "]
}

# Budget
proc abutfix::repair::minutes_used {} {
    variable context
    return [expr {([abutfix::now] - [dict get $context run_start]) / 60.0}]
}

# Whether a number of judged routes, each as long as the longest so far, fits in the time left
proc abutfix::repair::fits {routes} {
    variable context
    set elapsed [expr {[abutfix::now] - [dict get $context run_start]}]
    return [expr {$elapsed + $routes * [dict get $context longest_route] <= [dict get $context budget]}]
}

# Round as a transaction on its input
# The batch is routed from the round's input and judged. Where windows are named, it is routed again from the input
# without every window named so far, at most twice. A route that names no window is committed when it keeps every
# scene's slack within the reroute spread of the start and of the input; otherwise the round is dropped. Returns
# {outcome reason route routes named rejected routed seconds}, where route is the committed route or the last one,
# named maps each named window to its causes as {kind text} (kind timing or rules), rejected holds the windows that
# the ECO took back or left out, and routed every window that a route applied.
proc abutfix::repair::transaction {round groups input prediction clip} {
    variable context
    variable route_limit
    set named [dict create]
    set rejected {}
    set routed {}
    set routes {}
    set batch $groups
    set seconds [dict create eco 0.0 check 0.0]
    set spread [config reroute_spread_ns]
    for {set attempt 1} {$attempt <= $route_limit} {incr attempt} {
        set label [expr {$attempt == 1 ? "round$round" : "round${round}_route$attempt"}]
        set route [judged_route $round $label $batch $input $prediction $clip]
        foreach step {eco check} {
            dict set seconds $step [format %.1f [expr {[dict get $seconds $step] + [dict get $route seconds $step]}]]
        }
        set length [expr {[dict get $route seconds eco] + [dict get $route seconds check]}]
        dict set context longest_route [expr {max([dict get $context longest_route], $length)}]
        set applied [dict get $route eco applied]
        set rejected [lsort -unique [concat $rejected [dict get $route rejected]]]
        set routed [lsort -unique [concat $routed $applied]]

        # Name the windows that the route loses timing or rules on
        set fresh [dict get $route named]
        set counts [dict create timing 0 coupled 0 rules 0]
        dict for {id causes} $fresh {
            dict set named $id [concat [dict_value $named $id {}] $causes]
            dict incr counts [dict get $route named_by $id]
        }
        lappend routes [dict create route $attempt windows [llength $batch] applied [llength $applied] \
            named [dict size $fresh] named_timing [dict get $counts timing] named_coupled [dict get $counts coupled] \
            named_rules [dict get $counts rules] scenes [dict get $route scenes] \
            worst_loss_ns [dict get $route worst_loss_ns] seconds [dict get $route seconds]]

        # Commit a route that names no window and keeps its slack within the spread
        if {[dict size $fresh] == 0} {
            set loss [dict get $route loss_ns]
            if {[dict get $route eco status] eq "empty"} {
                set outcome dropped
                set reason "the router left out every window"
            } elseif {$loss > $spread + 1e-7} {
                set outcome dropped
                set reason "loss of [format %.1f [expr {1000.0 * $loss}]] ps with no window named exceeds the spread"
            } else {
                set outcome committed
                set reason [expr {$attempt == 1 ? "no window named" : "no window named after [dict size $named] were left out"}]
            }
            break
        }

        # Route again without the named windows, or drop the round
        set batch [lmap group $batch {
            expr {[dict exists $named [dict get $group id]] || [dict get $group id] in $rejected ? [continue] : $group}
        }]
        set words "[dict size $fresh] windows named\
            ([expr {[dict get $counts timing] + [dict get $counts coupled]}] timing, [dict get $counts coupled] of them by\
            coupling alone, [dict get $counts rules] rules)"
        if {$attempt == $route_limit} {
            set outcome dropped
            set reason "[dict size $fresh] windows named after the second re-route"
            abutfix::note "round $round: route $attempt of $route_limit: $words"
            break
        }
        if {[llength $batch] == 0} {
            set outcome dropped
            set reason "every window of the batch was named"
            abutfix::note "round $round: route $attempt of $route_limit: $words; no window is left to route"
            break
        }
        if {![fits 1]} {
            set outcome dropped
            set reason "no time for a re-route"
            abutfix::note "round $round: route $attempt of $route_limit: $words; no time for a re-route\
                ([format %.1f [minutes_used]] of [option minutes] min used)"
            break
        }
        abutfix::note "round $round: route $attempt of $route_limit: $words; routing [llength $batch] windows again\
            from the round's input"
    }
    return [dict create outcome $outcome reason $reason route $route routes $routes named $named rejected $rejected \
                routed $routed seconds $seconds]
}

# One route of a batch from the round's input, judged on the whole layout and at every scene
# Returns {eco db def gds markers markers_path label timing calibration named named_by scenes worst_loss_ns loss_ns
# rejected seconds}: named maps each named window to its causes, named_by to timing, coupled or rules, worst_loss_ns is
# the largest loss against the start and loss_ns against the start or the input.
proc abutfix::repair::judged_route {round label batch input prediction clip} {
    variable context
    set work [dict get $context work]
    abutfix::timed eco_seconds {
        set eco [abutfix::eco::run $abutfix::config [dict get $input db] $batch $work $label clip $clip]
    }
    seconds eco $eco_seconds
    dict for {step value} [abutfix::eco::step_totals [dict get $eco steps]] {
        seconds eco_$step $value
    }
    if {[dict get $eco status] in {placement stopped}} {
        error "round $round ECO failed ([dict get $eco status]): [dict get $eco message]"
    }
    set applied [dict get $eco applied]
    set route [dict create eco $eco label $label rejected [concat [dict get $eco taken_back] [dict_value $eco dropped {}]] \
                   named {} named_by {} scenes {} worst_loss_ns 0.0 loss_ns 0.0 calibration {}]

    # Nothing was routed, so the input stands as the route's result
    if {[dict get $eco status] eq "empty"} {
        return [dict merge $route [dict create db [dict get $input db] def [dict get $input def] gds [dict get $input gds] \
            markers_path [dict get $input markers] markers [read_markers [dict get $input markers]] \
            timing [dict get $input timing] seconds [dict create eco $eco_seconds check 0.0]]]
    }

    # Time the result, with the predicted pins and the paths below the start, and run the deck on the whole layout
    abutfix::timed check_seconds {
        lassign [deck_job $work $label [dict get $eco def]] job gds markers_path
        set timing_jobs [abutfix::timing::jobs $abutfix::config [dict get $eco db] $work $label 1 \
            [check_fields [dict get $prediction files] [dict get $context start_timing]]]
        set deck_status [abutfix::run_jobs [concat [list $job] $timing_jobs]]
        set timing [abutfix::timing::collect $abutfix::config $work $label $deck_status]
    }
    seconds check $check_seconds
    if {[dict get $deck_status [lindex $job 0]] != 0} {
        error "streaming or the deck failed after round $round; see [lindex $job 2]"
    }
    dict set route db [dict get $eco db]
    dict set route def [dict get $eco def]
    dict set route gds $gds
    dict set route markers_path $markers_path
    dict set route markers [read_markers $markers_path]
    dict set route timing $timing
    dict set route seconds [dict create eco $eco_seconds check $check_seconds]
    dict set route calibration [calibrate [dict get $prediction files] $work $label $applied]

    # Name the windows on lost paths, then those on nets with a router or antenna violation
    set losing [losing_windows $timing $batch $applied $work $label]
    dict set route scenes [dict get $losing scenes]
    set named [dict create]
    set named_by [dict create]
    foreach id [dict get $losing ids] {
        lassign [dict get $losing losses $id] kind scene loss
        dict set named $id [list [list timing "$kind $scene [format %+.1f [expr {1000.0 * $loss}]] ps"]]
        dict set named_by $id [expr {$id in [dict get $losing coupled_ids] ? "coupled" : "timing"}]
    }
    dict for {id cause} [rule_windows $eco $batch $applied] {
        dict lappend named $id [list rules $cause]
        if {![dict exists $named_by $id]} {
            dict set named_by $id rules
        }
    }

    dict set route named $named
    dict set route named_by $named_by

    # Largest loss of a worst or total slack, against the start and against the input
    set against_start 0.0
    set against_input 0.0
    dict for {scene summary} [dict get $timing scenes] {
        foreach key {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} {
            set value [dict get $summary $key]
            set against_start [expr {max($against_start, [dict get $context start_timing scenes $scene $key] - $value)}]
            set against_input [expr {max($against_input, [dict get $input timing scenes $scene $key] - $value)}]
        }
    }
    dict set route worst_loss_ns [format %.4f $against_start]
    dict set route loss_ns [expr {max($against_start, $against_input)}]
    return $route
}

# Residual lines for the weakpoints that are left
# With the budget ended, a weakpoint that a later round could still have tried is listed as BUDGET.
proc abutfix::repair::reasons {model weakpoints unmapped history table last_round rounds {budget_ended 0}} {
    set residuals {}
    foreach weakpoint $weakpoints {
        lassign $weakpoint left right rules x y
        set key [list $left $right]
        set entry [expr {[dict exists $history $key] ? [dict get $history $key] : [dict create found_round $last_round]}]
        dict set entry rounds $rounds
        if {$budget_ended} {
            dict set entry budget_round $last_round
        }
        if {[fixed_pair $model $weakpoint]} {
            dict set entry fixed_pair 1
        } elseif {[dict get $entry found_round] < $rounds && ![dict_value $entry table_miss 0]} {
            set proof [prove_segment $model $weakpoint $table]
            if {$proof ne ""} {
                lassign $proof prove whole
                dict set entry prove $prove
                dict set entry segment $whole
            }
        }
        lassign [abutfix::solve::classify $entry] reason detail
        lappend residuals [list $x $y [join $rules ,] $left $right $reason $detail]
    }
    foreach marker $unmapped {
        lassign $marker rule x1 y1 x2 y2
        lappend residuals [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $rule - - TABLE_MISS \
                               "marker lies on no cell boundary"]
    }
    return $residuals
}

# Exhaustive search over the weakpoint's whole segment
proc abutfix::repair::prove_segment {model weakpoint table} {
    variable prove_limit
    lassign $weakpoint left right
    set segment_index [abutfix::layout::segment_of $model $left]
    if {$segment_index eq ""} {
        set segment_index [abutfix::layout::segment_of $model $right]
    }
    if {$segment_index eq ""} {
        return ""
    }
    set order [abutfix::layout::movable $model $segment_index]
    if {[llength $order] == 0} {
        return ""
    }
    set window [dict create segment $segment_index first 0 last [expr {[llength $order] - 1}]]
    set problem [problem $model $window {} ""]
    set proof [abutfix::solve::prove $table $problem [dict create limit $prove_limit evict 1]]
    return [list $proof 1]
}

# Change list
proc abutfix::repair::write_changes {path start final residuals} {
    variable context
    set channel [open $path w]
    puts $channel "# abutfix change list"
    puts $channel "start_db\t[dict get $context db_sha]"
    puts $channel "table\t[dict get $context table_sha]"
    puts $channel "deck\t[dict get $context deck_sha]"
    puts $channel "dbu_per_um\t[[dict get $context block] getDbUnitsPerMicron]"
    set lines {}
    dict for {name place} $start {
        lassign $place master orient x y status fill
        if {![dict exists $final $name]} {
            if {!$fill} {
                error "instance $name of the start is missing from the final database"
            }
            lappend lines [join [list fill_remove $name $master $orient $x $y] \t]
            continue
        }
        lassign [dict get $final $name] final_master final_orient final_x final_y
        if {$fill} {
            if {$final_orient ne $orient || $final_x != $x || $final_y != $y} {
                error "fill instance $name moved; fill is only removed or inserted"
            }
            continue
        }
        if {$final_orient ne $orient || $final_x != $x || $final_y != $y} {
            lappend lines [join [list move $name $master $orient $x $y $final_orient $final_x $final_y] \t]
        }
    }
    dict for {name place} $final {
        if {![dict exists $start $name]} {
            lassign $place master orient x y
            lappend lines [join [list fill_insert $name $master $orient $x $y] \t]
        }
    }
    foreach line $lines {
        puts $channel $line
    }
    foreach residual $residuals {
        lassign $residual x y rule left right reason detail
        puts $channel [join [list accept $reason $left $right [format %.3f $x] [format %.3f $y] $detail] \t]
    }
    close $channel
}

proc abutfix::repair::write_residuals {path residuals} {
    set channel [open $path w]
    puts $channel "# abutfix residual list"
    puts $channel [join {x_um y_um rule left right reason detail} \t]
    foreach residual $residuals {
        lassign $residual x y rule left right reason detail
        puts $channel [join [list [format %.3f $x] [format %.3f $y] $rule $left $right $reason $detail] \t]
    }
    close $channel
}

proc abutfix::repair::reason_counts {residuals} {
    set counts [dict create]
    foreach residual $residuals {
        dict incr counts [lindex $residual 5]
    }
    return $counts
}

# Routed wirelength of a database, in um
proc abutfix::repair::wirelength {db work label} {
    variable wirelengths
    if {[info exists wirelengths($db)]} {
        return $wirelengths($db)
    }
    set script [file join $work wirelength.$label.tcl]
    set channel [open $script w]
    puts $channel "read_db $db"
    puts $channel "report_wire_length -net * -detailed_route -summary"
    close $channel
    set output [exec openroad -no_init -no_splash -exit $script 2>@1]

    # Sum the per-layer table of the summary
    set length 0.0
    set layers 0
    foreach line [split $output \n] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)um\s+[0-9]+%\s*$} $line -> layer value]} {
            set length [expr {$length + $value}]
            incr layers
        }
    }
    if {$layers == 0} {
        error "wirelength of $db could not be read from report_wire_length"
    }
    set wirelengths($db) [format %.1f $length]
    return $wirelengths($db)
}

# Report
proc abutfix::repair::json {value} {
    if {[string is double -strict $value]} {
        return $value
    }
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $value]\""
}

proc abutfix::repair::json_object {dictionary {nested {}}} {
    set parts {}
    dict for {key value} $dictionary {
        if {[dict exists $nested $key] && [dict get $nested $key] eq "@list"} {
            set text "\[[join [lmap item $value {json $item}] {, }]\]"
        } elseif {[dict exists $nested $key] && [lindex [dict get $nested $key] 0] eq "@objects"} {
            set inner [lindex [dict get $nested $key] 1]
            set text "\[[join [lmap item $value {json_object $item $inner}] {, }]\]"
        } elseif {[dict exists $nested $key]} {
            set text [json_object $value [dict get $nested $key]]
        } else {
            set text [json $value]
        }
        lappend parts "[json $key]: $text"
    }
    return "\{[join $parts {, }]\}"
}

proc abutfix::repair::identification_json {found marker_count} {
    return [dict create deck_matches $marker_count mapped [llength [dict get $found weakpoints]] \
                table_matches [dict get $found table_matches] deck_only [llength [dict get $found deck_only]] \
                table_only [llength [dict get $found table_only]] unmapped [llength [dict get $found unmapped]]]
}

proc abutfix::repair::timing_json {timing start {predicted {}}} {
    set result [dict create]
    dict for {scene summary} [dict get $timing scenes] {
        dict set result $scene [dict filter $summary key *_ns]
        foreach key {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} {
            dict set result $scene start_$key [dict get $start scenes $scene $key]
        }
        if {[dict exists $predicted $scene]} {
            dict set result $scene [dict merge [dict get $result $scene] [dict get $predicted $scene]]
        }
    }
    return $result
}

proc abutfix::repair::write_report {report rounds seconds final} {
    variable context
    set slack_nesting [dict create]
    if {[dict exists $final slack]} {
        foreach scene [dict keys [dict get $final slack]] {
            dict set slack_nesting $scene {}
        }
    }
    set text "\{\"command\": [json [dict get $report command]], "
    append text "\"start_db\": [json_object [dict create path [option db] sha256 [dict get $context db_sha]]], "
    append text "\"table_sha256\": [json [dict get $context table_sha]], \"deck_sha256\": [json [dict get $context deck_sha]], "
    append text "\"identification\": [json_object [dict get $report identification]], "
    if {[dict exists $report packed]} {
        append text "\"packed\": [json_object [dict get $report packed]], "
    }
    set round_texts {}
    foreach round $rounds {
        set nesting [dict create moves {} seconds {} prediction {} routes {@objects {scenes @list seconds {}}}]
        foreach key {slack calibration} {
            if {[dict exists $round $key]} {
                set scenes [dict create]
                foreach scene [dict keys [dict get $round $key]] {
                    dict set scenes $scene {}
                }
                dict set nesting $key $scenes
            }
        }
        lappend round_texts [json_object $round $nesting]
    }
    append text "\"rounds\": \[[join $round_texts {, }]\], "
    append text "\"seconds\": [json_object $seconds], "
    set fill_nesting {}
    if {[dict exists $final fill]} {
        set fill_nesting [dict create masters [dict map {master -} [dict get $final fill masters] {list}]]
    }
    append text "\"final\": [json_object $final [dict create residuals {} slack $slack_nesting fill $fill_nesting \
                                                     database {} budget {}]]\}"
    set channel [open [abutfix::stage_path report.json] w]
    puts $channel $text
    close $channel

    # Readable form
    set channel [open [abutfix::stage_path report.txt] w]
    puts $channel "abutfix [dict get $report command] of [option db]"
    puts $channel "start sha256 [dict get $context db_sha]"
    puts $channel ""
    puts $channel "Identification"
    dict for {key value} [dict get $report identification] {
        puts $channel [format "  %-16s %s" $key $value]
    }
    if {[dict exists $report packed]} {
        puts $channel ""
        puts $channel "Packed segments"
        dict for {key value} [dict get $report packed] {
            puts $channel [format "  %-26s %s" $key $value]
        }
    }
    foreach round $rounds {
        puts $channel ""
        puts $channel "Round [dict get $round round]"
        dict for {key value} $round {
            if {$key eq "slack"} {
                dict for {scene summary} $value {
                    puts $channel [format "  %-16s %s" $scene [join [lmap {k v} $summary {string cat $k=$v}] { }]]
                }
            } elseif {$key eq "calibration"} {
                dict for {scene summary} $value {
                    puts $channel [format "  %-16s %s" "calibration" \
                        "$scene [join [lmap {k v} $summary {string cat $k=$v}] { }]"]
                }
            } elseif {$key eq "prediction"} {
                puts $channel [format "  %-16s %s" $key [join [lmap {k v} $value {string cat $k=[join $v ,]}] { }]]
            } elseif {$key eq "routes"} {
                foreach route $value {
                    set fields [lmap {k v} [dict remove $route route seconds] {string cat $k=[join $v ,]}]
                    lappend fields "eco_seconds=[dict get $route seconds eco]" "check_seconds=[dict get $route seconds check]"
                    puts $channel [format "  %-16s %s" "route [dict get $route route]" [join $fields { }]]
                }
            } elseif {$key ne "round"} {
                puts $channel [format "  %-16s %s" $key $value]
            }
        }
    }
    puts $channel ""
    puts $channel "Final"
    dict for {key value} $final {
        if {$key eq "slack"} {
            dict for {scene summary} $value {
                puts $channel [format "  %-16s %s" $scene [join [lmap {k v} $summary {string cat $k=$v}] { }]]
            }
        } elseif {$key eq "residuals" && [dict size $value] == 0} {
            puts $channel [format "  %-16s %s" $key none]
        } elseif {$key in {database budget}} {
            puts $channel [format "  %-16s %s" $key [join [lmap {k v} $value {string cat $k=$v}] { }]]
        } elseif {$key eq "fill"} {
            dict for {name figure} $value {
                if {$name eq "masters"} {
                    dict for {master counts} $figure {
                        puts $channel [format "  %-16s %s" fill "$master [join [lmap {k v} $counts {string cat $k=$v}] { }]"]
                    }
                } else {
                    puts $channel [format "  %-16s %s" fill "$name=$figure"]
                }
            }
        } else {
            puts $channel [format "  %-16s %s" $key $value]
        }
    }
    puts $channel ""
    puts $channel "Seconds by step"
    dict for {key value} $seconds {
        puts $channel [format "  %-16s %s" $key $value]
    }
    close $channel
}

# Fill removed and placed from start to final, in cells and sites by master, and in area on the density layer
proc abutfix::repair::fill_figures {start final} {
    variable context
    set block [dict get $context block]
    set db [$block getDataBase]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set areas [dict get $context fill_area]
    set figures [dict create removed_cells 0 placed_cells 0 removed_sites 0 placed_sites 0]
    set layer [config fill_density_layer]
    if {$layer ne ""} {
        dict set figures area_layer $layer
        dict set figures removed_area_um2 0.0
        dict set figures placed_area_um2 0.0
    }
    set masters [dict create]
    foreach {side from to} [list removed $start $final placed $final $start] {
        dict for {name place} $from {
            lassign $place master - - - - fill
            if {![string is true -strict $fill] && $side eq "removed"} {
                continue
            }
            if {[dict exists $to $name]} {
                continue
            }
            set sites [expr {[[$db findMaster $master] getWidth] / $site_width}]
            foreach key [list ${side}_cells ${side}_sites] value [list 1 $sites] {
                dict incr figures $key $value
            }
            if {![dict exists $masters $master]} {
                dict set masters $master [dict create removed_cells 0 placed_cells 0 removed_sites 0 placed_sites 0]
            }
            dict set masters $master ${side}_cells [expr {[dict get $masters $master ${side}_cells] + 1}]
            dict set masters $master ${side}_sites [expr {[dict get $masters $master ${side}_sites] + $sites}]
            if {$layer ne "" && [dict exists $areas $master]} {
                dict set figures ${side}_area_um2 [expr {[dict get $figures ${side}_area_um2] + [dict get $areas $master] / 100.0}]
            }
        }
    }
    foreach side {removed placed} {
        if {$layer ne ""} {
            dict set figures ${side}_area_um2 [format %.2f [dict get $figures ${side}_area_um2]]
        }
    }
    dict set figures masters [dict map {master counts} [lsort -stride 2 -index 0 $masters] {set counts}]
    abutfix::note "fill: [dict get $figures removed_cells] cells removed ([dict get $figures removed_sites] sites),\
        [dict get $figures placed_cells] placed ([dict get $figures placed_sites] sites)[expr {$layer eq "" ? "" :
        ", $layer area [dict get $figures removed_area_um2] um2 removed and [dict get $figures placed_area_um2] um2 placed"}]"
    return $figures
}

# Change list reader
proc abutfix::repair::read_changes {path} {
    variable residual_reasons
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set changes [dict create moves {} removes {} inserts {} accepts {}]
    set number 0
    foreach line $lines {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        set where "change list $path line $number"
        switch -- [lindex $fields 0] {
            start_db - table - deck - dbu_per_um {
                if {[llength $fields] != 2} {
                    abutfix::fail "$where: expected '[lindex $fields 0] value'"
                }
                dict set changes [lindex $fields 0] [lindex $fields 1]
            }
            move {
                if {[llength $fields] != 9} {
                    abutfix::fail "$where: a move line has nine fields"
                }
                lassign $fields - name master orient x y final_orient final_x final_y
                foreach value [list $x $y $final_x $final_y] {
                    if {![string is integer -strict $value]} {
                        abutfix::fail "$where: '$value' is not a location in DBU"
                    }
                }
                foreach value [list $orient $final_orient] {
                    if {$value ni {N FN S FS}} {
                        abutfix::fail "$where: '$value' is not N, FN, S or FS"
                    }
                }
                dict lappend changes moves [lrange $fields 1 end]
            }
            fill_remove - fill_insert {
                if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 4]]
                        || ![string is integer -strict [lindex $fields 5]] || [lindex $fields 3] ni {N FN S FS}} {
                    abutfix::fail "$where: expected '[lindex $fields 0] name master orient x y'"
                }
                dict lappend changes [expr {[lindex $fields 0] eq "fill_remove" ? "removes" : "inserts"}] \
                    [lrange $fields 1 end]
            }
            accept {
                if {[llength $fields] ni {6 7} || [lindex $fields 1] ni $residual_reasons
                        || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
                    abutfix::fail "$where: expected 'accept REASON left right x y ?detail?' with REASON one of [join $residual_reasons {, }]"
                }
                if {[llength $fields] == 6} {
                    lappend fields "accepted in the change list"
                }
                dict lappend changes accepts [lrange $fields 1 end]
            }
            default {
                abutfix::fail "$where: unknown line '[lindex $fields 0]'"
            }
        }
    }
    foreach key {start_db table deck dbu_per_um} {
        if {![dict exists $changes $key]} {
            abutfix::fail "change list $path has no $key line"
        }
    }
    return $changes
}

# Check a change list against the start before any edit
proc abutfix::repair::check_changes {changes} {
    variable context
    set block [dict get $context block]
    set path [option changes]
    if {[dict get $changes start_db] ne [dict get $context db_sha]} {
        abutfix::fail "change list $path is for start database [dict get $changes start_db], not [option db] ([dict get $context db_sha])"
    }
    if {[dict get $changes dbu_per_um] != [$block getDbUnitsPerMicron]} {
        abutfix::fail "change list $path has [dict get $changes dbu_per_um] DBU per micron, the database [$block getDbUnitsPerMicron]"
    }
    set placement [abutfix::layout::placement $block]
    foreach move [dict get $changes moves] {
        lassign $move name master orient x y
        if {![dict exists $placement $name]} {
            abutfix::fail "change list $path moves instance $name, which is not in the database"
        }
        lassign [dict get $placement $name] db_master db_orient db_x db_y
        if {$db_master ne $master || $db_orient ne $orient || $db_x != $x || $db_y != $y} {
            abutfix::fail "change list $path: instance $name starts as $master $orient ($x, $y), the database has $db_master $db_orient ($db_x, $db_y)"
        }
    }
    foreach fill [dict get $changes removes] {
        lassign $fill name master orient x y
        if {![dict exists $placement $name]} {
            abutfix::fail "change list $path removes fill $name, which is not in the database"
        }
        lassign [dict get $placement $name] db_master db_orient db_x db_y
        if {$db_master ne $master || $db_orient ne $orient || $db_x != $x || $db_y != $y} {
            abutfix::fail "change list $path: fill $name is $master $orient ($x, $y) in the list, $db_master $db_orient ($db_x, $db_y) in the database"
        }
    }
    foreach fill [dict get $changes inserts] {
        if {[dict exists $placement [lindex $fill 0]]} {
            abutfix::fail "change list $path inserts fill [lindex $fill 0], which the database already holds"
        }
    }
}

# Replay
proc abutfix::repair::replay {} {
    variable context
    prepare
    set changes [read_changes [option changes]]
    check_changes $changes
    set block [dict get $context block]
    set staging [abutfix::stage_open]
    set work [file join $staging work]
    file mkdir $work
    set run_start [abutfix::now]
    abutfix::note "replaying [llength [dict get $changes moves]] moves, [llength [dict get $changes removes]] fill removals,\
        [llength [dict get $changes inserts]] fill insertions, [llength [dict get $changes accepts]] accepted weakpoints"

    # One group, routed with the same ECO; nothing is taken back
    set group [change_group $changes]
    set start_db [start_copy $work]
    abutfix::timed seconds {
        set eco [abutfix::eco::run $abutfix::config $start_db [list $group] $work replay takeback 0 split 0]
    }
    seconds eco $seconds
    if {[dict get $eco status] ne "clean"} {
        abutfix::bar_failed "replay ECO ended as [dict get $eco status] with [dict get $eco violations_left] router violations [dict get $eco message]"
    }

    # Run the deck on the result, and time the start and the result at every scene as the repair does
    abutfix::timed seconds {
        lassign [deck_job $work replay [dict get $eco def]] job gds markers_path
        set timing_jobs [concat [abutfix::timing::jobs $abutfix::config $start_db $work start 0] \
                             [abutfix::timing::jobs $abutfix::config [dict get $eco db] $work replay 0]]
        set status [abutfix::run_jobs [concat [list $job] $timing_jobs]]
    }
    seconds check $seconds
    if {[dict get $status [lindex $job 0]] != 0} {
        error "streaming or the deck failed; see [lindex $job 2]"
    }
    set start_timing [abutfix::timing::collect $abutfix::config $work start $status 0]
    set timing [abutfix::timing::collect $abutfix::config $work replay $status 0]
    set markers [read_markers $markers_path]
    abutfix::layout::apply $block [changes_of $group]
    set model [abutfix::layout::build $block $abutfix::config {}]
    set found [identify $model $markers [dict get $context table]]

    # Match the deck against the accept lines: cell pairs by name, markers on no boundary by place
    set flagged [dict create]
    foreach weakpoint [dict get $found weakpoints] {
        lassign $weakpoint left right rules x y
        dict set flagged [list $left $right] [list $x $y [join $rules ,]]
    }
    foreach marker [dict get $found unmapped] {
        lassign $marker rule x1 y1 x2 y2
        set x [format %.3f [expr {($x1 + $x2) / 2.0}]]
        set y [format %.3f [expr {($y1 + $y2) / 2.0}]]
        dict set flagged [list - - $x $y] [list $x $y $rule]
    }
    set residuals {}
    set cleared 0
    foreach accept [dict get $changes accepts] {
        lassign $accept reason left right x y detail
        set key [expr {$left eq "-" && $right eq "-" ? [list - - $x $y] : [list $left $right]}]
        if {![dict exists $flagged $key]} {
            incr cleared
            abutfix::note "accepted $reason weakpoint between $left and $right at ($x, $y) is not flagged in the replay"
            continue
        }
        lassign [dict get $flagged $key] x y rules
        lappend residuals [list $x $y $rules $left $right $reason $detail]
        dict unset flagged $key
    }
    dict for {key place} $flagged {
        lassign $place x y rules
        abutfix::note "new deck match $rules between [lindex $key 0] and [lindex $key 1] at ($x, $y)"
    }
    if {[dict size $flagged] > 0} {
        abutfix::bar_failed "replay left [dict size $flagged] deck matches that the change list does not accept"
    }

    file copy [dict get $eco db] [abutfix::stage_path final.odb]
    file copy [dict get $eco def] [abutfix::stage_path final.def]
    file copy $gds [abutfix::stage_path final.gds]
    file copy $markers_path [abutfix::stage_path markers_final.tsv]
    write_residuals [abutfix::stage_path residuals.tsv] $residuals
    abutfix::eco::write_nets [abutfix::stage_path rerouted_nets.txt] [dict get $eco nets]
    set final [dict merge [dict create deck_matches [llength $markers] residuals [reason_counts $residuals] \
                               accepted_cleared $cleared] \
                   [eco_figures $eco] [dict create wirelength_um [wirelength [dict get $eco db] $work final] \
                   start_wirelength_um [wirelength $start_db $work start] slack [timing_json $timing $start_timing] \
                   seconds [format %.1f [expr {[abutfix::now] - $run_start}]]]]
    write_report [dict create command replay identification [identification_json $found [llength $markers]]] {} \
        [dict get $context seconds] $final
    set counts [dict get $final residuals]
    abutfix::note "replay done: [llength $markers] deck markers, residuals [expr {[dict size $counts] ? $counts : {none}}]"
    abutfix::stage_commit [info exists ::env(ABUTFIX_KEEP_WORK)]
    check_residuals $residuals
}

# The change list as one ECO group
proc abutfix::repair::change_group {changes} {
    set moves {}
    foreach move [dict get $changes moves] {
        lassign $move name master orient x y final_orient final_x final_y
        lappend moves [list $name $final_orient $final_x $final_y $orient $x $y]
    }
    return [dict create id 1 moves $moves removes [dict get $changes removes] inserts [dict get $changes inserts]]
}

# ECO figures of a replay or reroute report, with the ECO's steps among the run's seconds
proc abutfix::repair::eco_figures {eco} {
    dict for {step value} [abutfix::eco::step_totals [dict get $eco steps]] {
        seconds eco_$step $value
    }
    return [dict create router_violations [dict get $eco violations] router_violations_left [dict get $eco violations_left] \
                rerouted_nets [dict get $eco rerouted] router_iterations [join [lindex [dict get $eco iterations] 0] ,] \
                {*}[abutfix::eco::figures $eco "not run by [option command]"]]
}

# Unedited reroute of the change list's nets
proc abutfix::repair::reroute {} {
    variable context
    prepare
    set changes [read_changes [option changes]]
    check_changes $changes
    set block [dict get $context block]
    set staging [abutfix::stage_open]
    set work [file join $staging work]
    file mkdir $work

    # The repair's own nets, or those on the moved pins and their neighbours, with every cell where it was
    if {[dict exists $abutfix::options nets]} {
        set nets [lsort -unique [abutfix::eco::read_nets [option nets]]]
        foreach name $nets {
            if {[$block findNet $name] eq "NULL"} {
                abutfix::fail "net list [option nets] names net $name, which is not in the database"
            }
        }
        abutfix::note "rerouting the [llength $nets] nets of [option nets], no moves"
    } else {
        set nets {}
        foreach move [dict get $changes moves] {
            set nets [concat $nets [abutfix::layout::cell_nets [$block findInst [lindex $move 0]]]]
        }
        set group [change_group $changes]
        set halo [abutfix::eco::Halo $block [dict_value $abutfix::config neighbour_halo_um ""]]
        set neighbours [abutfix::eco::neighbours $block [abutfix::eco::outlines $block [list $group]] $halo [config min_layer]]
        set nets [lsort -unique [concat $nets $neighbours]]
        abutfix::note "rerouting [llength $nets] nets of [llength [dict get $changes moves]] moved instances\
            and their neighbours, no moves"
    }
    abutfix::timed seconds {
        set eco [abutfix::eco::run $abutfix::config [start_copy $work] {} $work reroute extra_nets $nets takeback 0 split 0]
    }
    seconds eco $seconds
    if {[dict get $eco status] ni {clean violations}} {
        error "reroute ECO ended as [dict get $eco status]: [dict get $eco message]"
    }
    abutfix::timed seconds {
        lassign [deck_job $work reroute [dict get $eco def]] job gds markers_path
        set status [abutfix::run_jobs [list $job] 1]
    }
    seconds deck $seconds
    if {[dict get $status [lindex $job 0]] != 0} {
        error "streaming or the deck failed; see [lindex $job 2]"
    }
    file copy [dict get $eco db] [abutfix::stage_path final.odb]
    file copy [dict get $eco def] [abutfix::stage_path final.def]
    file copy $gds [abutfix::stage_path final.gds]
    file copy $markers_path [abutfix::stage_path markers_final.tsv]
    abutfix::eco::write_nets [abutfix::stage_path rerouted_nets.txt] [dict get $eco nets]
    set final [dict merge [dict create deck_matches [llength [read_markers $markers_path]]] [eco_figures $eco] \
                   [dict create wirelength_um [wirelength [dict get $eco db] $work final]]]
    write_report [dict create command reroute identification {}] {} [dict get $context seconds] $final
    abutfix::stage_commit [info exists ::env(ABUTFIX_KEEP_WORK)]
}
