# ECO antenna and stock-rule checks

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]
tool_source abutfix config layout eco repair

# Build a case from its spec once, and reuse it while the spec and the builder stay the same
proc case_start {spec builder} {
    set path [case $spec]
    set key [string range [exec sha256sum << "[read_file $path][read_file [case $builder]]"] 0 15]
    set folder [scratch case_$key]
    set db [file join $folder start.odb]
    if {[file exists $db]} {
        return $db
    }
    progress "building $spec into [file tail $folder]"
    file delete -force $folder.build
    file mkdir $folder.build
    openroad_run $folder.build/build.log [case $builder] [list CASE_SPEC $path CASE_OUT $folder.build]
    file delete -force $folder
    file rename $folder.build $folder
    return $db
}

# Run one ECO session on a job of the given groups, with any further job fields
proc eco_session {db groups label layers {hold 0} {fields {}}} {
    set prefix [scratch $label]
    file delete {*}[glob -nocomplain $prefix.*]
    lassign [split $layers -] bottom top
    set job [dict create in_db $db out_db $prefix.odb out_def $prefix.def prefix $prefix groups $groups \
                 extra_nets {} takeback 1 min_layer $bottom max_layer $top metal_fill_rules {} threads 3 \
                 droute_end_iter 8 neighbour_halo_um {} hold $hold {*}$fields]
    write_file $prefix.job "$job\n"
    openroad_run $prefix.log [repo abutfix abutfix.tcl] [list ABUTFIX_HOME [repo] ABUTFIX_ARGS "_eco\n-job\n$prefix.job\n"]
    if {![file exists $prefix.result]} {
        fail "the ECO session wrote no result (see $prefix.log)"
    }
    set result [read_file $prefix.result]
    foreach line [split [read_file $prefix.log] \n] {
        if {[string match "abutfix: *" $line]} {
            progress [string range $line 9 end]
        }
    }
    progress "ECO $label: [dict get $result status], antennas [dict get $result antenna_check],\
        [dict get $result antenna_start] at the start, [dict get $result antenna_new] new, taken back\
        {[dict get $result taken_back]}"
    return [dict merge $result [dict create db $prefix.odb]]
}

# Place and orientation of an instance in a database
proc place_of {db instance} {
    set lines [dump $db]
    return [lrange [lsearch -inline -index 1 [lsearch -all -inline -index 0 $lines inst] $instance] 3 5]
}

# Count the router's violations on a database in a fresh session
proc router_violations {db {layers M2-M4}} {
    set report [scratch check_[incr ::check_count].rpt]
    openroad_run $report.log [case eco_check.tcl] [list ECO_CHECK_ARGS [list check $db $report $layers]]
    return [regexp -all -line {^violation type:} [read_file $report]]
}

set ihp $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ihp_deck $ihp/drc/sg13g2_minimal.lydrc

# IHP case: rows are 3780 DBU high from y 7560, sites 480 DBU wide from x 3840
proc ihp_place {row site} {
    return [list [expr {3840 + 480 * $site}] [expr {7560 + 3780 * $row}]]
}

proc ihp_start {} {
    return [case_start antenna_case.spec antenna_case.tcl]
}

# Mirror snk and move it from row 65 to row 69, which lengthens its gate-only Metal2 by 15.1 um
proc long_move {} {
    lassign [ihp_place 65 8] x y
    lassign [ihp_place 69 8] to_x to_y
    return [list [dict create id 1 moves [list [list snk S $to_x $to_y FS $x $y]] removes {} inserts {}]]
}

# The start holds one violation, on over, and none on long
test antenna_case_start {
    set start [eco_session [ihp_start] {} antenna_start Metal2-Metal4]
    check_equal [dict get $start antenna_check] checked "antenna check on IHP SG13G2"
    check_equal [dict get $start antenna_start] 1 "nets that break an antenna rule at the start"
    set report [read_file [scratch antenna_start.antenna_start.rpt]]
    check {[regexp -line {^Net: over$} $report]} "over breaks a rule at the start"
    check {![regexp -line {^Net: long$} $report]} "long passes at the start"
} -broken {
    redirect_case antenna_case.spec [broken_copy antenna_case.spec {"69 42 FS" "61 42 FS"}]
}

# A move whose reroute pushes a gate-only net over the limit is taken back, and the net passes again
test antenna_violation_taken_back {
    set db [ihp_start]
    lassign [ihp_place 65 8] x y
    set result [eco_session $db [long_move] antenna_move Metal2-Metal4]
    check_equal [dict get $result antenna_new] 1 "nets with a new antenna violation after the first route"
    set report [read_file [scratch antenna_move.antenna.rpt]]
    check {[regexp -line {^Net: long$} $report]} "long breaks a rule after the move"
    check_equal [dict get $result taken_back] 1 "windows taken back"
    check_equal [dict get $result applied] {} "windows applied"
    check_equal [dict get $result antenna_new_left] 0 "new antenna violations left"
    check_equal [dict get $result violations_left] 0 "router violations left"
    check_equal [place_of [dict get $result db] snk] [list FS $x $y] "snk back at its start place"
} -broken {
    # Move snk one row only, which keeps long below the limit
    wrap long_move {} {
        lassign [ihp_place 66 8] to_x to_y
        return [string map [list "snk S [lindex [ihp_place 69 8] 0] [lindex [ihp_place 69 8] 1]" "snk N $to_x $to_y"] \
                    [@ORIGINAL@]]
    }
}

# A net that breaks a rule at the start and still does after the move is compared with itself, so the move stays
proc kept_move {} {
    lassign [ihp_place 69 42] x y
    return [list [dict create id 2 moves [list [list snk2 S $x $y FS $x $y]] removes {} inserts {}]]
}

test antenna_start_violation_kept {
    set result [eco_session [ihp_start] [kept_move] antenna_kept Metal2-Metal4]
    check_equal [dict get $result applied] 2 "windows applied"
    check_equal [dict get $result taken_back] {} "windows taken back"
    set report [read_file [scratch antenna_kept.antenna.rpt]]
    check {[regexp -line {^Net: over$} $report]} "over still breaks a rule after the flip"
    check_equal [dict get $result antenna_start] 1 "nets that break a rule at the start"
    check_equal [dict get $result antenna_new] 0 "new antenna violations"
    lassign [ihp_place 69 42] x y
    check_equal [place_of [dict get $result db] snk2] [list S $x $y] "snk2 mirrored in place"
} -broken {
    # Start from a copy where over ends six rows lower and passes, and move it up to where it breaks the rule
    redirect_case antenna_case.spec [broken_copy antenna_case.spec {"69 42 FS" "63 42 FS"}]
    wrap kept_move {} {
        lassign [ihp_place 63 42] x y
        return [string map [list "FS $x [lindex [ihp_place 69 42] 1]" "FS $x $y"] [@ORIGINAL@]]
    }
}

# ASAP7's LEF has no antenna rules, and the ECO says so rather than passing every net
test antenna_nothing_to_judge_on_asap7 {
    set db [case_start eco_guides.spec eco_case.tcl]
    set result [eco_session $db {} asap7_antenna M2-M4]
    check_equal [dict get $result antenna_check] "no antenna rules in the technology LEF" "antenna check on ASAP7"
    set figures [abutfix::eco::figures $result]
    check_equal [dict get $figures antenna_check] "no antenna rules in the technology LEF" "antenna_check in the run report"
} -broken {
    wrap eco_session {db groups label layers} {return [@ORIGINAL@ [ihp_start] $groups $label Metal2-Metal4]}
}

# Special flag, guide count and wire shapes of every signal net of a database, by net name
proc net_facts {db} {
    set out [scratch nets_[file rootname [file tail $db]]_[incr ::facts_count].txt]
    openroad_run $out.log [case eco_check.tcl] [list ECO_CHECK_ARGS [list nets $db $out]]
    set facts [dict create]
    foreach line [split [string trim [read_file $out]] \n] {
        dict set facts [lindex $line 0] [lrange $line 1 end]
    }
    return $facts
}

# Nets whose wire shapes differ between two databases
proc changed_nets {start result} {
    set before [net_facts $start]
    set after [net_facts $result]
    set changed {}
    dict for {name facts} $before {
        if {![dict exists $after $name] || [lindex [dict get $after $name] 2] ne [lindex $facts 2]} {
            lappend changed $name
        }
    }
    return $changed
}

# With held wires, the taken-back window's nets get their exact start wires back
proc held_run {label hold} {
    global ihp
    set abutfix::config [dict create tech_lef $ihp/lef/sg13g2_tech.lef min_layer Metal2 max_layer Metal4 \
                             metal_fill_rules {} droute_end_iter 8 neighbour_halo_um {} threads 3]
    set abutfix::options [dict create threads 3]
    set work [scratch $label]
    file delete -force $work
    return [abutfix::eco::run $abutfix::config [ihp_start] [long_move] $work round1 hold $hold]
}

test held_takeback_restores_start_wires {
    set result [held_run antenna_held 1]
    check_equal [dict get $result taken_back] 1 "windows taken back"
    check_equal [dict get $result applied] {} "windows applied"
    check_equal [dict get $result violations_left] 0 "router violations left"
    check_equal [changed_nets [ihp_start] [dict get $result db]] {} "nets whose wires differ from the start"
    check_equal [dict get $result held] 1 "held flag of the ECO"
} -broken {
    # Without held wires the take-back routes long again, on other wires
    wrap held_run {label hold} {return [@ORIGINAL@ $label 0]}
}

# Held nets keep their wires and guides, and none of them is left special
test held_nets_keep_wires_and_guides {
    set start [net_facts [ihp_start]]
    set result [eco_session [ihp_start] [kept_move] held_kept Metal2-Metal4 1]
    check_equal [dict get $result held] 1 "held flag of the ECO"
    check_equal [dict get $result applied] 2 "windows applied"
    check_equal [lsort [dict get $result nets]] {b2 over} "rerouted nets"
    set after [net_facts [dict get $result db]]
    foreach name {a a2 b long} {
        lassign [dict get $start $name] special guides shapes
        lassign [dict get $after $name] special_after guides_after shapes_after
        check_equal $special_after 0 "special flag of $name"
        check {$guides_after == $guides && $guides > 0} "guides of $name ($guides_after, start $guides)"
        check_equal $shapes_after $shapes "wire shapes of $name"
    }
    check_equal [router_violations [dict get $result db] Metal2-Metal4] 0 "router violations on the result"
} -broken {
    wrap eco_session {db groups label layers {hold 0}} {return [@ORIGINAL@ $db $groups $label $layers 0]}
}

# Listed nets alone are held; a listed net on a moved pin is rerouted
test held_listed_nets_alone {
    set start [net_facts [ihp_start]]
    set result [eco_session [ihp_start] [kept_move] held_listed Metal2-Metal4 0 {hold_nets {a long b2}}]
    check_equal [dict get $result held] 0 "held flag of the ECO"
    check_equal [lsort [dict get $result held_nets]] {a long} "held nets"
    check_equal [lsort [dict get $result nets]] {b2 over} "rerouted nets"
    check {[regexp -line {held net b2 is rerouted with the batch} [read_file [scratch held_listed.log]]]} \
        "b2 reported as rerouted rather than held"
    set after [net_facts [dict get $result db]]
    foreach name {a long} {
        lassign [dict get $start $name] special guides shapes
        lassign [dict get $after $name] special_after guides_after shapes_after
        check_equal $special_after 0 "special flag of $name"
        check {$guides_after == $guides && $guides > 0} "guides of $name ($guides_after, start $guides)"
        check_equal $shapes_after $shapes "wire shapes of $name"
    }
    check_equal [router_violations [dict get $result db] Metal2-Metal4] 0 "router violations on the result"
} -broken {
    wrap eco_session {db groups label layers {hold 0} {fields {}}} {return [@ORIGINAL@ $db $groups $label $layers $hold]}
}

# A held net that the database does not have stops the session with its name
test held_net_unknown {
    catch {eco_session [ihp_start] [kept_move] held_unknown Metal2-Metal4 0 {hold_nets {a no_such_net}}}
    set result [read_file [scratch held_unknown.result]]
    check_equal [dict get $result status] stopped "status of the ECO"
    check {[string match "*held net no_such_net is not in the database*" [dict get $result message]]} \
        "message names the net ([dict get $result message])"
} -broken {
    wrap eco_session {db groups label layers {hold 0} {fields {}}} {
        return [@ORIGINAL@ $db $groups $label $layers $hold {hold_nets {a}}]
    }
}

# With listed nets held, a take-back routes the batch again from its input, so the window's nets keep their start wires
proc held_list_run {label nets} {
    global ihp
    set abutfix::config [dict create tech_lef $ihp/lef/sg13g2_tech.lef min_layer Metal2 max_layer Metal4 \
                             metal_fill_rules {} droute_end_iter 8 neighbour_halo_um {} threads 3]
    set abutfix::options [dict create threads 3]
    set work [scratch $label]
    file delete -force $work
    return [abutfix::eco::run $abutfix::config [ihp_start] [long_move] $work round1 hold 0 hold_nets $nets]
}

test held_list_takeback_restores_start_wires {
    set result [held_list_run antenna_held_list {a2}]
    check_equal [dict get $result taken_back] 1 "windows taken back"
    check_equal [dict get $result applied] {} "windows applied"
    check_equal [dict get $result violations_left] 0 "router violations left"
    check_equal [changed_nets [ihp_start] [dict get $result db]] {} "nets whose wires differ from the start"
    check_equal [dict get $result held] 0 "held flag of the ECO"
} -broken {
    # Without a held list the take-back runs in the session and routes long again, on other wires
    wrap held_list_run {label nets} {return [@ORIGINAL@ $label {}]}
}

# Clip check on the ASAP7 guide case, with a test deck that flags every M2 shape reaching into one zone
set asap7 $::env(FLOW_HOME)/platforms/asap7

proc zone_deck {name zone} {
    lassign $zone x1 y1 x2 y2
    set text "zone_x1 = $x1; zone_y1 = $y1; zone_x2 = $x2; zone_y2 = $y2\n[read_file [case clip_zone.drc]]"
    return [write_file [scratch $name.drc] $text]
}

proc clip_config {deck} {
    global asap7
    return [dict create tech_lef $asap7/lef/asap7_tech_1x_201209.lef lef [list $asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef] \
                cell_gds [list $asap7/gds/asap7sc7p5t_28_R_220121a.gds] layer_tech $asap7/KLayout/asap7.lyt \
                min_layer M2 max_layer M4 metal_fill_rules {} droute_end_iter 8 neighbour_halo_um {} clip_tile_um 5 \
                threads 3 stock_deck $deck layer_map {}]
}

# Stream the case's start and run one ECO with the clip check; g is mirrored in place
proc clip_eco {label deck} {
    set db [case_start eco_guides.spec eco_case.tcl]
    set work [scratch $label]
    file delete -force $work
    file mkdir $work
    set abutfix::config [clip_config $deck]
    set abutfix::options [dict create threads 3]
    set script [write_file [file join $work start.sh] "klayout -zz -rd design_name=eco_case\
        -rd in_def=[file rootname $db].def -rd in_files=\"[join [dict get $abutfix::config cell_gds] { }]\"\
        -rd seal_file= -rd out_file=$work/start.gds -rd tech_file=[abutfix::repair::technology $work] -rd layer_map=\
        -r $::env(FLOW_HOME)/util/def2stream.py\n"]
    exec sh $script >& [file join $work start.log]
    set groups [list [dict create id 1 moves {{g FS 3942 810 S 3942 810}} removes {} inserts {}]]
    set result [abutfix::eco::run $abutfix::config $db $groups $work round1 \
                    clip [dict create gds $work/start.gds db $db top eco_case]]
    set figures [abutfix::eco::figures $result]
    progress "clip check: [join [lmap key [dict keys $figures clip_*] {string cat $key=[dict get $figures $key]}] {, }]"
    return [list $result $figures $work]
}

# New markers of the last clip comparison
proc last_new {work} {
    set reports [lsort -dictionary [glob -directory $work round1_clip*/compare.txt]]
    return [regexp -all -line {^NEW } [read_file [lindex $reports end]]]
}

# Rerouting the flipped cell's output net round a zone that only its new wire crosses clears the marker
test clip_marker_rerouted_with_block {
    lassign [clip_eco clip_fix [zone_deck fix {4.05 0.615 4.15 0.625}]] result figures work
    check_equal [dict get $figures clip_check] run "clip check"
    check {[dict get $figures clip_new] >= 1} "new markers on the first clip check"
    check_equal [dict get $figures clip_fixed] [dict get $figures clip_new] "markers cleared by the blocked reroute"
    check_equal [dict get $figures clip_left] 0 "markers left"
    check_equal [dict get $result taken_back] {} "windows taken back"
    check_equal [file tail [dict get $result db]] round1_fix.odb "database of the blocked reroute"
    check_equal [last_new $work] 0 "NEW lines of the last comparison"
    check_equal [router_violations [dict get $result db]] 0 "router violations on the result"
} -broken {
    # A zone that nothing crosses gives no marker to clear
    wrap zone_deck {name zone} {return [@ORIGINAL@ $name {0.1 0.1 0.2 0.2}]}
}

# A zone over the flipped cell, whose pins no blocked reroute can reach, takes the window back
test clip_marker_window_taken_back {
    lassign [clip_eco clip_back [zone_deck back {3.95 0.82 4.25 1.07}]] result figures work
    check {[dict get $figures clip_new] >= 1} "new markers on the first clip check"
    check_equal [dict get $figures clip_taken_back] 1 "windows taken back for stock-rule markers"
    check_equal [dict get $result taken_back] 1 "taken_back of the ECO"
    check_equal [dict get $result applied] {} "applied windows"
    check_equal [dict get $figures clip_left] [last_new $work] "markers left against the last comparison"
    if {[dict get $figures clip_left] > 0} {
        check {[string match "TEST.M2.1 *(*)" [dict get $figures clip_left_rules]]} \
            "rule, count and cause of what is left: [dict get $figures clip_left_rules]"
    }
    check_equal [lindex [place_of [dict get $result db] g] 0] S "g back in its start orientation"
} -broken {
    wrap zone_deck {name zone} {return [@ORIGINAL@ $name {0.1 0.1 0.2 0.2}]}
}

# Router rules that the technology LEF does not give

# The router's check of two M4 wires on adjacent tracks with a keep-out on M4
# The flow deck's M4.S.5 flags a parallel run under 44 nm there. The LEF's own keep-out reaches 0.02425 um to the
# side, which the LEF's 1 nm grid makes 24 nm, the adjacent track's edge, so it never sees that wire.
proc keepout_probe {label prl sizes} {
    set report [scratch $label.rpt]
    file delete $report
    set log [scratch $label.log]
    openroad_run $log [case keepout_probe.tcl] \
        [list ABUTFIX_HOME [repo] KEEPOUT_PROBE_ARGS [list [case_start eco_guides.spec eco_case.tcl] $report $prl $sizes]]
    set text [read_file $report]
    foreach line [split [read_file $log] \n] {
        if {[string match "keepout probe: *" $line] || [string match "abutfix: *" $line]} {
            progress $line
        }
    }
    return [list [regexp -all -line {^violation type: Lef58EolKeepOut$} $text] [regexp -all -line {^violation type:} $text] \
                [read_file $log]]
}

set m4_s5_keepout {0.025 0.044 0.025 0.040}

test router_keepout_seen {
    lassign [keepout_probe keepout_lef 34 {}] keepouts violations
    check_equal $violations 0 "router violations with the LEF's rules alone at 34 nm of parallel run"
    lassign [keepout_probe keepout_short 34 $::m4_s5_keepout] keepouts violations log
    check_equal $keepouts 1 "keep-out violations at 34 nm of parallel run"
    check_equal $violations 1 "router violations at 34 nm of parallel run"
    check {[regexp {M4 keep-outs 2 during the check, 1 after, 1 in the LEF} $log]} "keep-out taken out again"
    lassign [keepout_probe keepout_long 44 $::m4_s5_keepout] keepouts violations
    check_equal $violations 0 "router violations at 44 nm of parallel run"
} -broken {
    # The LEF's own side extension on the 1 nm grid stops at the adjacent track's edge
    set ::m4_s5_keepout {0.025 0.044 0.024 0.040}
}

# The ECO's global route of the rerouted nets stays at or below eco_max_layer, and the detailed router keeps
# the whole range
proc capped_run {label cap} {
    global asap7
    set abutfix::config [dict create tech_lef $asap7/lef/asap7_tech_1x_201209.lef min_layer M2 max_layer M4 \
                             eco_max_layer $cap metal_fill_rules {} droute_end_iter 8 neighbour_halo_um {} threads 3]
    set abutfix::options [dict create threads 3]
    set work [scratch $label]
    file delete -force $work
    set groups [list [dict create id 1 moves {{g FS 3942 810 S 3942 810}} removes {} inserts {}]]
    set result [abutfix::eco::run $abutfix::config [case_start eco_guides.spec eco_case.tcl] $groups $work round1]
    return [list $result [read_file $work/round1.job] [read_file $work/round1.log]]
}

test eco_max_layer_caps_reroute {
    lassign [capped_run eco_cap M3] result job log
    check_equal [dict get $job guide_max_layer] M3 "top layer of the ECO's global route"
    check_equal [dict get $job max_layer] M4 "top layer of the ECO's detailed route"
    check {[regexp {detailed route of [0-9]+ nets} $log]} "detailed route ran"
    check_equal [dict get $result status] clean "ECO status"
    check_equal [dict get $result applied] 1 "windows applied"
    set facts [net_facts [dict get $result db]]
    foreach name [dict get $result nets] {
        set layers [lsort -unique [lmap shape [lindex [dict get $facts $name] 2] {lindex $shape 0}]]
        check {"M4" ni $layers} "layers of rerouted net $name: $layers"
    }
    check_equal [router_violations [dict get $result db]] 0 "router violations on the result"
} -broken {
    wrap capped_run {label cap} {return [@ORIGINAL@ $label M4]}
}

# IHP SG13G2: the flow's own deck runs on the wire layers of clips and of the whole layout

# The kit's layer file names its map file relative to itself, and the streamer reads it relative to the DEF, so the
# test writes a copy with both paths in full
proc ihp_technology {} {
    global ihp
    set text [string map [list "<lef-files></lef-files>" \
        "<lef-files>$ihp/lef/sg13g2_tech.lef</lef-files><lef-files>$ihp/lef/sg13g2_stdcell.lef</lef-files>" \
        "<map-file>sg13g2.map</map-file>" "<map-file>$ihp/sg13g2.map</map-file>"] [read_file $ihp/sg13g2.lyt]]
    return [write_file [scratch ihp.lyt] $text]
}

proc ihp_clip_config {} {
    global ihp ihp_deck
    return [dict create tech_lef $ihp/lef/sg13g2_tech.lef lef [list $ihp/lef/sg13g2_stdcell.lef] \
                cell_gds [list $ihp/gds/sg13g2_stdcell.gds] layer_tech [ihp_technology] \
                min_layer Metal2 max_layer Metal4 metal_fill_rules {} droute_end_iter 8 neighbour_halo_um {} \
                clip_tile_um 5 threads 3 stock_deck $ihp_deck layer_map {}]
}

# Stream the IHP case's start into a work folder
proc ihp_stream {work} {
    global ihp
    set db [ihp_start]
    file delete -force $work
    file mkdir $work
    set script [write_file [file join $work start.sh] "klayout -zz -rd design_name=antenna_case\
        -rd in_def=[file rootname $db].def -rd in_files=$ihp/gds/sg13g2_stdcell.gds -rd seal_file=\
        -rd out_file=$work/start.gds -rd tech_file=[ihp_technology] -rd layer_map=\
        -r $::env(FLOW_HOME)/util/def2stream.py\n"]
    exec sh $script >& [file join $work start.log]
    return $work/start.gds
}

proc stock_markers {gds out args} {
    global ihp_deck
    exec env STOCK_DRC_THREADS=2 [repo tools stock_drc.sh] -deck $ihp_deck {*}$args $gds antenna_case $out >& $out.log
    set lines [split [read_file $out/markers.tsv] \n]
    return [list [lsearch -inline -regexp $lines {^# rules }] [lmap line $lines {regexp -inline {^[^#\s]\S*} $line}]]
}

# Density rules run on the whole layout and are off on clips, where their windows would be cut
test ihp_deck_whole_and_clips {
    set work [scratch ihp_deck]
    set gds [ihp_stream $work]
    lassign [stock_markers $gds $work/whole -wires] rules whole
    progress "whole layout: [llength [lsearch -all $whole M2.j/k]] M2.j/k markers of [llength $whole] lines"
    check {[string match "*M2.a *" $rules] && [string match "*M2.j/k*" $rules]} "rules of the IHP deck: $rules"
    check {"M2.j/k" in $whole} "Metal2 density marker on the whole layout"
    write_file $work/boxes.tsv "x1_um\ty1_um\tx2_um\ty2_um\n5\t10\t20\t40\n"
    lassign [stock_markers $gds $work/clips -boxes $work/boxes.tsv -wires] rules clips
    check {![string match "*M2.j/k*" $rules]} "no density rule on clips"
    check {[string match "*M2.b*" $rules]} "Metal2 spacing rule on clips"
} -broken {
    # Clips on both runs leave no density rule to find
    wrap stock_markers {gds out args} {
        return [@ORIGINAL@ $gds $out -boxes [write_file [scratch ihp_deck_boxes.tsv] "x1_um\ty1_um\tx2_um\ty2_um\n5\t10\t20\t40\n"] -wires]
    }
}

# The ECO's clip check runs the IHP deck on the mirrored cell's clips and finds nothing new there
test ihp_clip_check_runs {
    set work [scratch ihp_clip]
    set gds [ihp_stream $work]
    set abutfix::config [ihp_clip_config]
    set abutfix::options [dict create threads 3]
    set result [abutfix::eco::run $abutfix::config [ihp_start] [kept_move] $work round1 \
                    clip [dict create gds $gds db [ihp_start] top antenna_case]]
    set figures [abutfix::eco::figures $result]
    progress "clip check: [join [lmap key [dict keys $figures clip_*] {string cat $key=[dict get $figures $key]}] {, }]"
    check_equal [dict get $figures clip_check] run "clip check"
    check {[dict get $figures clip_boxes] >= 1} "clips checked"
    check_equal [dict get $figures clip_new] 0 "new markers"
    check {[string match "*deck sg13g2_minimal.lydrc*" [read_file $work/round1_clip1/start/markers.tsv]]} "deck named in the clip markers"
} -broken {
    # The ASAP7 flow deck finds none of its layers in the IHP layout, and its markers name another deck
    wrap ihp_clip_config {} {
        return [dict merge [@ORIGINAL@] [dict create stock_deck $::env(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc]]
    }
}

# A deck that cannot run stops the ECO rather than passing it
test clip_deck_error_fails {
    set deck [write_file [scratch broken.drc] "source(\$in_gds)\nreport(\"broken\", \$report_file)\nno_such_function(1)\n"]
    check_error {clip_eco clip_error $deck} "*stock-rule check on clips could not run*" "ECO with a broken deck"
} -broken {
    wrap write_file {path text} {
        return [@ORIGINAL@ $path [string map {"no_such_function(1)" "input(20, 0).output(\"X\", \"X\")"} $text]]
    }
}

harness::finish
