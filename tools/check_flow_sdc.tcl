# Flow mode constraints check

proc say {message} {
    puts "flow-sdc-check: $message"
    flush stdout
}

proc fail {message} {
    puts "flow-sdc-check: FAIL $message"
    flush stdout
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return [string trim $::env($name)]
}

proc clock_named {name} {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
        fail "the SDC defines no clock $name"
    }
    return $clock
}

# Count the timed paths from one clock to another, setup and hold
proc timed_paths {from to} {
    return [llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
        -group_path_count 10]]
}

set odb [setting FLOW_SDC_ODB]
set libraries [setting FLOW_SDC_LIBS]
set sdc [setting FLOW_SDC]

# Check the inputs
foreach path [list $odb $sdc {*}$libraries] {
    if {![file isfile $path]} {
        fail "no file $path"
    }
}

# Read the slow corner and the clock tree
suppress_message STA 1212
foreach path $libraries {
    read_liberty $path
}
say "read [llength $libraries] Liberty files"
read_db $odb
say "read $odb"

# Read the constraints as the flow does once the tree is built
set ::env(LINKCTL_MODE) flow
set ::clock_tree_built 1
source $sdc
say "read $sdc in flow mode after the tree"

# Check the periods against the SDC's own
set expected [dict create core_clk $core_period tx_clk $tx_period rx_clk $rx_period \
    rx_side_rx $rx_period rx_side_tx $tx_period]
dict for {name period} $expected {
    set found [get_property [clock_named $name] period]
    if {abs($found - $period) > 0.001} {
        fail "$name has a period of [format %g $found] ps, the SDC sets $period ps"
    }
    say "$name: period [format %g $found] ps"
}

# Check that both generated clocks stand on the mux output
# OpenSTA has no accessor for a generated clock's master, so the masters are read back from write_sdc.
set written [file tempfile written_path]
close $written
write_sdc -no_timestamp $written_path
set stream [open $written_path]
set masters [dict create]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{([^\}]+)\}\]} $line -> name master]} {
        dict set masters $name $master
    }
}
close $stream
file delete $written_path
set mux_name [get_full_name $mux_out]
foreach {name master} {rx_side_rx rx_clk rx_side_tx tx_clk} {
    set clock [clock_named $name]
    if {![$clock is_generated]} {
        fail "$name is not a generated clock"
    }
    if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
        fail "$name is not generated from $master"
    }
    set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
    if {$sources ne [list $mux_name]} {
        fail "$name stands on {$sources}, not on the mux output $mux_name"
    }
    say "$name: generated from $master on $mux_name"
}

# Check that each receive clock times its own paths, so that an empty crossing below means something
foreach name {rx_side_rx rx_side_tx} {
    set count [timed_paths $name $name]
    if {$count == 0} {
        fail "no path is timed from $name to $name, so the crossing check below would prove nothing"
    }
    say "$name to $name: $count paths timed"
}

# Check that no path is timed between the two receive clocks
foreach {from to} {rx_side_rx rx_side_tx rx_side_tx rx_side_rx} {
    set count [timed_paths $from $to]
    if {$count} {
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max -format end
        fail "$count paths are timed from $from to $to, which the mux never passes together"
    }
    say "$from to $to: no path timed"
}

say "PASS"
