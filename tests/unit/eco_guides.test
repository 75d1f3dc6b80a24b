# ECO guide tests

source [file join [file dirname [info script]] harness.tcl]
source [file join [file dirname [info script]] e2e.tcl]

set layers M2-M4

# Build a case from its spec once, and reuse it while the spec and the builder stay the same
proc case_start {spec} {
    set path [case $spec]
    set key [string range [exec sha256sum << "[read_file $path][read_file [case eco_case.tcl]]"] 0 15]
    set folder [scratch case_$key]
    set db [file join $folder start.odb]
    if {[file exists $db]} {
        return $db
    }
    progress "building $spec into [file tail $folder]"
    file delete -force $folder.build
    file mkdir $folder.build
    openroad_run $folder.build/build.log [case eco_case.tcl] [list CASE_SPEC $path CASE_OUT $folder.build]
    file delete -force $folder
    file rename $folder.build $folder
    return $db
}

# Place, access points and guides of one pin, as a dictionary
proc probe {db instance pin} {
    set out [scratch probe_[incr ::probe_count].txt]
    openroad_run $out.log [case eco_guides_probe.tcl] [list GUIDES_PROBE_ARGS [list $db $instance $pin $out]]
    set result [dict create access {} guides {}]
    foreach line [split [string trim [read_file $out]] \n] {
        switch -- [lindex $line 0] {
            inst {dict set result place [lrange $line 2 4]}
            pin {dict set result box [lrange $line 1 4]}
            access {dict lappend result access [lrange $line 1 2]}
            guide {dict lappend result guides [lrange $line 1 5]}
            net {dict set result net [lindex $line 1]; dict set result wired [lindex $line 2]}
        }
    }
    return $result
}

proc overlaps {box guide} {
    lassign $box x1 y1 x2 y2
    lassign $guide gx1 gy1 gx2 gy2
    return [expr {$gx1 <= $x2 && $gx2 >= $x1 && $gy1 <= $y2 && $gy2 >= $y1}]
}

proc covered {box guides} {
    foreach guide $guides {
        if {[overlaps $box $guide]} {
            return 1
        }
    }
    return 0
}

# Run one ECO session on a job of the given groups
proc eco_run {db groups label} {
    set prefix [scratch $label]
    file delete {*}[glob -nocomplain $prefix.*]
    set job [dict create in_db $db out_db $prefix.odb out_def $prefix.def prefix $prefix groups $groups \
                 extra_nets {} takeback 1 min_layer M2 max_layer M4 metal_fill_rules {} threads 3 \
                 droute_end_iter {} neighbour_halo_um {}]
    write_file $prefix.job "$job\n"
    openroad_run $prefix.log [repo abutfix abutfix.tcl] [list ABUTFIX_HOME [repo] ABUTFIX_ARGS "_eco\n-job\n$prefix.job\n"]
    if {![file exists $prefix.result]} {
        fail "the ECO session wrote no result (see $prefix.log)"
    }
    set result [read_file $prefix.result]
    progress "ECO $label: [string trimright "[dict get $result status], [dict get $result message]" {, }]"
    foreach line [split [read_file $prefix.log] \n] {
        if {[string match "abutfix: *" $line]} {
            progress [string range $line 9 end]
        }
    }
    return [dict merge $result [dict create db $prefix.odb]]
}

# Count the router's violations on a database in a fresh session
proc router_check {db} {
    set report [scratch check_[incr ::check_count].rpt]
    openroad_run $report.log [case eco_check.tcl] [list ECO_CHECK_ARGS [list check $db $report $::layers]]
    set violations [regexp -all -line {^violation type:} [read_file $report]]
    progress "router check of [file tail $db]: $violations violations"
    return $violations
}

# Point the case at a copy of its spec with g one site left, where its access point lies inside the guides
proc shifted_left {} {
    set text [string map {"1 63 S PLACED" "1 62 S PLACED"} [read_file [case eco_guides.spec]]]
    redirect_case eco_guides.spec [write_file [scratch eco_guides.left.spec] $text]
}

# Point the case at a copy of its spec with g mirrored in the bottom row, where the cell crosses the
# line between the die's only two grid rows
proc bottom_row {} {
    set text [string map {"1 63 S PLACED" "0 63 FN PLACED" "0 20 N" "1 20 FS"} [read_file [case eco_guides.spec]]]
    redirect_case eco_guides.spec [write_file [scratch eco_guides.bottom.spec] $text]
}

# Mirror g in place and check that its pin lies in a new guide and that the result routes clean
proc check_mirrored {from to odb_orient} {
    set db [case_start eco_guides.spec]
    set start [probe $db g Y]
    lassign [dict get $start place] - x y
    set result [eco_run $db [list [dict create id 1 moves [list [list g $to $x $y $from $x $y]] removes {} inserts {}]] \
                    mirror_$to]
    check_equal [dict get $result status] clean "ECO status"
    check_equal [dict get $result violations_left] 0 "router violations left"

    set final [probe [dict get $result db] g Y]
    progress "final: g at [dict get $final place], pin [dict get $final box], [llength [dict get $final guides]] guides"
    check_equal [dict get $final place] [list $odb_orient $x $y] "place of g after the ECO"
    check {[covered [dict get $final box] [dict get $final guides]]} "g/Y box [dict get $final box] inside a guide"
    check {![covered [dict get $final box] [dict get $start guides]]} \
        "g/Y box outside the start's guides, so the case needs new ones"
    check_equal [dict get $final wired] 1 "wire of net [dict get $final net]"
    check_equal [router_check [dict get $result db]] 0 "router violations on the ECO's database"
}

# The start holds the case: g's access point lies in a grid cell that no guide of its net reaches
test access_point_outside_guides {
    set start [probe [case_start eco_guides.spec] g Y]
    progress "start: g at [dict get $start place], pin [dict get $start box], access [dict get $start access],\
        [llength [dict get $start guides]] guides"
    check_equal [lindex [dict get $start place] 0] R180 "orientation of g in the start"
    check {[llength [dict get $start access]] > 0} "stored access points of g/Y"
    foreach point [dict get $start access] {
        lassign $point x y
        check {![covered [list $x $y $x $y] [dict get $start guides]]} "access point $point outside the guides"
    }
    check {[covered [dict get $start box] [dict get $start guides]]} "g/Y box [dict get $start box] touches a guide"
} -broken {
    shifted_left
}

# Mirroring g in place puts its pin wholly in the cell of the access point, and its net still gets new guides
test mirrored_pin_gets_new_guides {
    check_mirrored S FS MX
} -broken {
    wrap eco_run {db groups label} {
        return [@ORIGINAL@ $db [string map {"g FS" "g S"} $groups] $label]
    }
}

# The same in the bottom row, where g cannot be moved off its grid rows during the second global route
test mirrored_pin_in_bottom_row_gets_new_guides {
    bottom_row
    set start [probe [case_start eco_guides.spec] g Y]
    check_equal [lindex [dict get $start place] 0] MY "orientation of g in the start"
    foreach point [dict get $start access] {
        lassign $point x y
        check {![covered [list $x $y $x $y] [dict get $start guides]]} "access point $point outside the guides"
    }
    check_mirrored FN N R0
} -broken {
    bottom_row
    wrap eco_run {db groups label} {
        return [@ORIGINAL@ $db [string map {"g N" "g FN"} $groups] $label]
    }
}

harness::finish
