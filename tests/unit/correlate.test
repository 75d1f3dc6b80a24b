# Timing correlation tests

source [file join [file dirname [info script]] harness.tcl]
source [repo tools correlate.tcl]

set scenes {{func slow slow} {func fast fast}}
set guard 0.1
set limit 0.002

# Copy the case and apply changes: {map PATH OLD NEW} or {delete PATH}, with PATH under the case folder
# A caller that sets neutral gets the clean case, as a broken run of a test that plants a fault needs.
proc variant {name changes} {
    upvar 1 neutral neutral
    if {[info exists neutral]} {
        set changes {}
    }
    set root [scratch $name]
    file delete -force $root
    file copy [case correlate] $root
    foreach change $changes {
        lassign $change operation path
        set file [file join $root $path]
        switch -- $operation {
            map {
                set text [read_file $file]
                set changed [string map [lrange $change 2 3] $text]
                if {$changed eq $text} { fail "variant $name: [lindex $change 2] is not in $path" }
                write_file $file $changed
            }
            delete { file delete $file }
            default { fail "variant $name: unknown change $operation" }
        }
    }
    return $root
}

proc judge {root} {
    upvar 1 tighter tighter
    set limit [expr {[info exists tighter] ? $tighter : $::limit}]
    progress "comparing [file tail $root]"
    return [correlate::judge $::scenes $::guard $limit [file join $root tool] [file join $root signoff start] \
                [file join $root signoff repair] [file join $root out]]
}

proc summary_line {root scene kind} {
    foreach line [split [read_file [file join $root out summary.tsv]] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq $scene && [lindex $fields 1] eq $kind} {
            return $fields
        }
    }
    fail "no summary line for $scene $kind"
}

# The slow corner's 80 ps offset and the 1.5 ps change error on r1/D, both within the limit
test clean_case_passes {
    set root [variant clean {}]
    check_equal [judge $root] 0 "status"
    set line [summary_line $root func/slow setup]
    check_equal [lrange $line 2 4] {130.0 50.0 80.0} "start worst slacks and offset"
    check_equal [lrange $line end-1 end] {2 1.5} "endpoints in the band and their largest change error"
    check_equal [lindex [summary_line $root func/fast hold] end] 0.0 "no change error at fast"
    check {[regexp {r1/D\t0.001300\t-0.000200\t0.001500\t1} [read_file [file join $root out change.tsv]]]} \
        "change line of r1/D"
} -broken {
    set tighter 0.001
}

# A planted change error of 5 ps on an endpoint in the band fails
test change_error_in_band_fails {
    set root [variant in_band {{map tool/repair/repair.func.slow.endpoints "r2/D\t0.201000" "r2/D\t0.206000"}}]
    check_equal [judge $root] 1 "status"
    check {[string match "*5.000 ps (func/slow setup r2/D)" [lindex [split [string trim \
        [read_file [file join $root out summary.tsv]]] \n] end]]} "band figure names r2/D"
} -broken {
    set neutral 1
}

# The same error on an endpoint far above the band is reported but does not fail
test change_error_outside_band_passes {
    set root [variant outside_band {{map tool/repair/repair.func.slow.endpoints "r3/D\t0.480000" "r3/D\t0.490000"}}]
    check_equal [judge $root] 0 "status"
    check_equal [lindex [summary_line $root func/slow setup] end-2] 10.0 "largest change error over all endpoints"
} -broken {
    set neutral 1
}

test missing_endpoint_fails {
    set root [variant missing {{map signoff/repair/timing/func/SS/sta.tsv "slack\tmax\tsetup\t0\t0.400000\tr3/D\tin1\n" ""}}]
    check_error {judge $root} "*and 1 of the tool's not in signoff's (setup\tsetup\tr3/D)" "missing endpoint"
} -broken {
    set neutral 1
}

test extra_role_fails {
    set root [variant role {{map tool/start/start.func.fast.endpoints "hold\thold\tr3/D" "hold\tremoval\tr3/D"}}]
    check_error {judge $root} "*endpoints of signoff are not in the tool's dump*" "endpoint of another check role"
} -broken {
    set neutral 1
}

test unparsed_line_fails {
    set root [variant unparsed {{map tool/start/start.func.slow.endpoints "r2/D\t0.200000" "r2/D\tabout 0.2"}}]
    check_error {judge $root} "*start.func.slow.endpoints line 2 is not KIND ROLE PIN SLACK*" "unparsed tool line"
    set root [variant unparsed_signoff {{map signoff/start/timing/func/FF/sta.tsv "0.350000\tr2/D\tin1" "0.350000"}}]
    check_error {judge $root} "*sta.tsv line 3 is not a slack line*" "unparsed signoff line"
} -broken {
    set neutral 1
}

test missing_file_fails {
    set root [variant no_file {{delete tool/repair/repair.func.fast.endpoints}}]
    check_error {judge $root} "*repair.func.fast.endpoints is missing" "missing dump"
    set root [variant no_scene {{delete signoff/start/timing/func/FF/sta.tcl}}]
    check_error {judge $root} "*has 0 scenes of mode func with a fast corner*" "missing signoff scene"
} -broken {
    set neutral 1
}

test empty_section_fails {
    set root [variant no_hold [list [list map tool/start/start.func.slow.endpoints \
        "hold\thold\tr1/D\t0.020000\nhold\thold\tr2/D\t0.030000\nhold\thold\tr3/D\t0.200000\nhold\toutput hold\tout1\t0.150000\n" ""]]]
    check_error {judge $root} "*has no hold endpoint" "dump without hold endpoints"
    set root [variant unfinished {{map signoff/repair/timing/func/SS/sta.tsv "\nend\n" "\n"}}]
    check_error {judge $root} "*has no end line*" "signoff session that did not finish"
} -broken {
    set neutral 1
}

# A dump whose worst slack is not its session's own worst is incomplete
test dump_against_worst_slack {
    set root [variant short_dump {{map tool/start/start.func.slow.summary "setup_wns_ns 0.1300" "setup_wns_ns 0.1200"}}]
    check_error {judge $root} "*worst setup slack 0.1200 ns, but the dump's worst is 0.13*" "dump and summary apart"
} -broken {
    set neutral 1
}

harness::finish
