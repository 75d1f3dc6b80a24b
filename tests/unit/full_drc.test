# Full-deck check tests

source [file join [file dirname [info script]] harness.tcl]

# Build the planted-fault case of a kit once
proc full_case {kit} {
    set folder [scratch case_$kit]
    if {![file exists [file join $folder both.gds]]} {
        foreach name {FLOW_HOME PDK_ROOT} {
            if {![info exists ::env($name)]} { fail "$name is not set" }
        }
        if {$kit eq "asap7"} {
            set library [file join $::env(FLOW_HOME) platforms asap7 gds asap7sc7p5t_28_R_220121a.gds]
        } else {
            set library [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell gds sg13g2_stdcell.gds]
        }
        set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
        progress "writing the planted-fault case of $kit"
        exec $python [repo tests cases full_drc make_case.py] $library $folder $kit 2>@1
    }
    return $folder
}

# Run the check on the case's start against one variant and return its exit status and report
proc full_check {variant {kit asap7}} {
    set folder [full_case $kit]
    set out [scratch run_${kit}_$variant]
    file delete -force $out
    if {$kit eq "asap7"} {
        set deck [file join $::env(FLOW_HOME) platforms asap7 drc asap7.lydrc]
    } else {
        set deck [file join $::env(FLOW_HOME) platforms ihp-sg13g2 drc sg13g2_maximal.lydrc]
    }
    set status 0
    if {[catch {exec env FULL_DRC_THREADS=2 [repo tools full_drc.sh] $deck fullcase [file join $folder start] \
            [file join $folder $variant] $out 2>@1} output options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            fail "full_drc.sh did not run: $output"
        }
        set status [lindex $code 2]
    }
    set report [file join $out repair.start.txt]
    if {![file exists $report]} {
        fail "full_drc.sh wrote no report (exit $status): [lindex [split $output \n] end]"
    }
    return [list $status [read_file $report]]
}

test planted_faults_are_new {
    if {![info exists variant]} { set variant both }
    progress "full deck on a cell shifted 4 nm into its neighbour and a via moved off its landing"
    lassign [full_check $variant] status report
    check_equal $status 1 "exit status"
    check {[regexp -line {^RESULT FAIL full deck of repair: ([1-9][0-9]*) new, [0-9]+ gone in 2 parts} $report]} "verdict line"
    check {[regexp -line {^NEW  V1\.AUX\.1 } $report]} "the via off its landing is new"
    check {[regexp -line {^NEW  (FIN|GATE|ACTIVE|LIG|WELL)\.\S+ } $report]} "the overlap of the shifted cell is new"
} -broken {
    set variant start
}

test same_layout_passes {
    if {![info exists variant]} { set variant start }
    progress "full deck on the start against itself"
    lassign [full_check $variant] status report
    check_equal $status 0 "exit status"
    check {[regexp -line {^RESULT PASS full deck of repair: 0 new, 0 gone in 2 parts} $report]} "verdict line"
} -broken {
    set variant shift
}

test ihp_planted_faults_are_new {
    if {![info exists variant]} { set variant both }
    progress "sg13g2_maximal on a cell shifted 10 nm into its neighbour and a via moved off its landing"
    lassign [full_check $variant ihp-sg13g2] status report
    check_equal $status 1 "exit status"
    check {[regexp -line {^RESULT FAIL full deck of repair: ([1-9][0-9]*) new, [0-9]+ gone in 2 parts} $report]} "verdict line"
    check {[regexp -line {^NEW  V1\.\S+ } $report]} "the via off its landing is new"
    check {[regexp -line {^NEW  (Act|Gat|Cnt|NW|pSD|nSD|M1)\.\S+ } $report]} "the overlap of the shifted cell is new"
} -broken {
    set variant start
}

# A marker closer to a clip border than its rule's margin is left out, one further in is kept
test border_markers_left_out {
    if {![info exists inner]} { set inner 4.0 }
    progress "judging markers against a clip border"
    set rules [write_file [scratch border.rules.tsv] [join {
        "# deck test.drc 0" "# kit asap7" "rule\tclass\treach_um\tpolygon\tmargin_um\tlayers\treason"
        "A.1\tclips\t0.5\tno\t0.6\t19/0\tlocal" "# end" ""} \n]]
    set boxes [write_file [scratch border.boxes.tsv] "x1_um\ty1_um\tx2_um\ty2_um\n0\t0\t5\t5\n"]
    set markers [write_file [scratch border.markers.tsv] [join [list \
        "# stock DRC markers" "# deck test.drc 0" "# region 1 boxes of x" "# rules A.1" "rule\tx1_um\ty1_um\tx2_um\ty2_um" \
        "A.1\t1.0\t1.0\t1.1\t1.1" "A.1\t$inner\t2.0\t4.3\t2.1" "A.1\t4.6\t2.0\t4.8\t2.1" "# end" ""] \n]]
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set out [scratch border.judged.tsv]
    exec $python [repo tools full_drc.py] judge $markers $rules $boxes $out 2>@1
    set kept [lsearch -all -inline -regexp [split [read_file $out] \n] {^A\.1\t}]
    check_equal [llength $kept] 2 "markers kept"
    check {[lsearch -glob $kept "A.1\t4.6*"] < 0} "the marker 0.2 um from the border is left out"
} -broken {
    set inner 4.5
}

harness::finish
