# Run configuration tests

source [file join [file dirname [info script]] harness.tcl]
tool_source abutfix config

# Write a repair configuration with only its required keys, each file an empty stand-in
proc small_config {name {extra {}}} {
    set folder [scratch inputs]
    foreach file {tech.lef cells.lef cells.gds asap7.lyt deck.drc asap7.pairs slow.lib fast.lib setRC.tcl rcx.rules func.sdc} {
        write_file [file join $folder $file] ""
    }
    set lines [list \
        "kit asap7" \
        "tech_lef $folder/tech.lef" \
        "lef $folder/cells.lef" \
        "cell_gds $folder/cells.gds" \
        "layer_tech $folder/asap7.lyt" \
        "deck $folder/deck.drc" \
        "table $folder/asap7.pairs" \
        "corner slow slow $folder/slow.lib" \
        "corner fast fast $folder/fast.lib" \
        "rc_setup $folder/setRC.tcl" \
        "rcx_rules $folder/rcx.rules" \
        "mode func $folder/func.sdc" \
        "fill_masters FILLER_ASAP7_75t_R" \
        "guard_band_ns 0.05" \
        "min_layer M2" \
        "max_layer M7"]
    return [write_file [scratch $name.config] "[join [concat $lines $extra] \n]\n"]
}

proc absent {name} {
    set path [scratch $name]
    file delete $path
    return $path
}

# Read a configuration that must be refused as bad input (exit 2)
proc refused {path pattern what} {
    check_error {abutfix::config::read $path repair} $pattern $what
    check_equal [lrange $::errorCode 0 1] {ABUTFIX INPUT} "$what: error code"
}

# Defaults of the optional keys
# Each broken input sets its key to the value in the last column, which is valid but not the default.
set optional {
    derate            0.05  0.1
    window_cells      4     5
    shift_sites       3     2
    evict_radius_um   20    10
    reroute_spread_ns 0     0.1
    change_error_ns   0     0.001
}
foreach {key default other} $optional {
    test default_$key [string map [list @KEY@ $key @DEFAULT@ $default] {
        set config [abutfix::config::read [small_config defaults] repair]
        check {[dict exists $config @KEY@]} "@KEY@ has a value without a line"
        set value [dict get $config @KEY@]
        check {[string is double -strict $value] && $value == @DEFAULT@} "default of @KEY@ is $value, not @DEFAULT@"
    }] -broken [string map [list @LINE@ [list "$key $other"]] {
        wrap small_config {name {extra {}}} {
            return [@ORIGINAL@ $name [concat $extra [list @LINE@]]]
        }
    }]
}

test given_values {
    set lines {}
    foreach {key default other} $::optional {
        lappend lines "$key $other"
    }
    set config [abutfix::config::read [small_config given $lines] repair]
    foreach {key default other} $::optional {
        check {[dict get $config $key] == $other} "$key given as $other reads [dict get $config $key]"
    }
} -broken {
    wrap small_config {name {extra {}}} {
        return [@ORIGINAL@ $name]
    }
}

# Refused configurations
# Capacitance factors by corner, and their refusals
test cap_scale {
    set config [abutfix::config::read [small_config scaled {"cap_scale slow 1.12" "cap_scale fast 0.88"}] repair]
    check_equal [dict get $config cap_scale] {slow 1.12 fast 0.88} "factors by corner"
    check_equal [dict get [abutfix::config::read [small_config unscaled] repair] cap_scale] {} "no factor by default"
    refused [small_config scale_twice {"cap_scale slow 1.12" "cap_scale slow 1.1"}] "*given twice*" "factor given twice"
    refused [small_config scale_zero {"cap_scale slow 0"}] "*factor above zero*" "factor of zero"
    refused [small_config scale_unknown {"cap_scale worst 1.12"}] "*cap_scale names corner worst*" "unknown corner"
} -broken {
    wrap small_config {name {extra {}}} {
        return [@ORIGINAL@ $name [lsearch -all -inline -not $extra cap_scale*]]
    }
}

test unknown_key {
    refused [small_config unknown_key {"window_sites 4"}] "*unknown key 'window_sites'*" "configuration with window_sites"
} -broken {
    wrap small_config {name {extra {}}} {
        return [@ORIGINAL@ $name [string map {window_sites window_cells} $extra]]
    }
}

test missing_configuration {
    refused [absent no_such.config] "configuration * does not exist" "configuration that does not exist"
} -broken {
    stub absent {name} {return [small_config stand_in]}
}

test missing_named_file {
    set path [small_config missing_file [list "metal_fill_rules [absent no_such.rules]"]]
    refused $path "* line 17: file * does not exist" "configuration that names a missing file"
} -broken {
    stub absent {name} {return [small_config stand_in]}
}

# End-of-line keep-outs and the ECO's top layer are off unless given
test router_keys {
    set config [abutfix::config::read [small_config router_off] repair]
    check_equal [dict get $config eol_keepout] {} "eol_keepout without a line"
    check {![dict exists $config eco_max_layer]} "eco_max_layer without a line"
    set config [abutfix::config::read [small_config router_on \
        {"eol_keepout M4 0.025 0.044 0.025 0.040" "eol_keepout M5 0.025 0.044 0.025 0" "eco_max_layer M5"}] repair]
    check_equal [dict get $config eol_keepout M4] {0.025 0.044 0.025 0.040} "keep-out on M4"
    check_equal [dict get $config eol_keepout M5] {0.025 0.044 0.025 0} "keep-out on M5"
    check_equal [dict get $config eco_max_layer] M5 "eco_max_layer"
} -broken {
    wrap small_config {name {extra {}}} {
        return [@ORIGINAL@ $name [string map {"eol_keepout M5" "eol_keepout M4"} $extra]]
    }
}

set bad_keepouts {
    {"eol_keepout M4 0.025 0.044 0.025"} "*eol_keepout takes a layer*"
    {"eol_keepout M4 0.025 -0.044 0.025 0.040"} "*eol_keepout value '-0.044' is not a length*"
    {"eol_keepout M4 0.025 0.044 0 0.040"} "*needs a width, a side extension*"
    {"eol_keepout M4 0.025 0 0.025 0"} "*needs a width, a side extension and a backward or forward extension*"
    {"eol_keepout M4 0.025 0.044 0.025 0.040" "eol_keepout M4 0.025 0.044 0.025 0"} "*eol_keepout on M4 is given twice*"
    {"eco_max_layer M4 M5"} "*key eco_max_layer takes one value*"
}

test router_keys_refused {
    set index 0
    foreach {lines pattern} $::bad_keepouts {
        refused [small_config bad_router[incr index] $lines] $pattern "configuration with [join $lines { and }]"
    }
} -broken {
    set ::bad_keepouts [list {"eol_keepout M4 0.025 0.044 0.025 0.040"} "*"]
}

harness::finish
