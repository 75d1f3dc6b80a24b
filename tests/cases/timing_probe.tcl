# Slack of every connected pin at one scene
# Run as: PROBE_ARGS="db DB libs LIBS sdcs SDCS rc_setup FILE rcx_rules FILE derate D out FILE"
#         openroad -no_init -no_splash -exit tests/cases/timing_probe.tcl

set job $::env(PROBE_ARGS)
set out [dict get $job out]

# Read the scene
read_db [dict get $job db]
foreach library [dict get $job libs] {
    read_liberty $library
}
foreach sdc [dict get $job sdcs] {
    read_sdc $sdc
}
source [dict get $job rc_setup]
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $job rcx_rules]
write_spef $out.spef
read_spef $out.spef

# Apply the derate, since the timing case's SDC sets none
set derate [dict get $job derate]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# Write instance, pin, net, setup and hold slack in ns, or - where the pin is not timed
set channel [open $out.part w]
foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set fields [list [get_full_name $inst] [get_property $pin lib_pin_name] [get_full_name $net]]
        foreach property {slack_max slack_min} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && abs($value) < 1e20} {
                lappend fields [format %.4f [expr {[sta::time_ui_sta $value] * 1e9}]]
            } else {
                lappend fields -
            }
        }
        puts $channel [join $fields \t]
    }
}
close $channel
file rename -force $out.part $out
puts "probe written to $out"
