# Run configuration

namespace eval abutfix::config {
    # Key, kind and default (files are checked for existence)
    variable keys {
        kit             word    {}
        tech_lef        file    {}
        lef             files   {}
        cell_gds        files   {}
        layer_tech      file    {}
        layer_map       file    {}
        gds_allow_empty word    {}
        deck            file    {}
        deck_layers     layers  {}
        profile_rails   rails   remove
        table           path    {}
        corner          corner  {}
        rc_setup        file    {}
        rcx_rules       file    {}
        spef            spef    {}
        mode            mode    {}
        derate          number  0.05
        dont_touch      words   {}
        fill_masters    words   {}
        fill_forbidden  words   {}
        fill_density_layer word {}
        metal_fill_rules file   {}
        window_cells    count   4
        shift_sites     sites   3
        evict_radius_um number  20
        guard_band_ns   number  {}
        reroute_spread_ns number 0.0
        change_error_ns number 0.0
        prediction_margin_ns number 0.002
        min_layer       word    {}
        max_layer       word    {}
        eco_max_layer   word    {}
        eol_keepout     keepout {}
        droute_end_iter count   8
        neighbour_halo_um number {}
        stock_deck      file    {}
        clip_tile_um    number  5
        threads         count   4
    }
    variable kits {asap7 ihp-sg13g2}

    # Keys that each command needs
    variable required {
        characterize {kit lef cell_gds deck table}
        check        {kit tech_lef lef cell_gds layer_tech deck table}
        repair       {kit tech_lef lef cell_gds layer_tech deck table corner mode rc_setup rcx_rules
                      fill_masters guard_band_ns min_layer max_layer}
        replay       {kit tech_lef lef cell_gds layer_tech deck table corner mode rc_setup rcx_rules
                      fill_masters min_layer max_layer}
        reroute      {kit tech_lef lef cell_gds layer_tech deck table corner mode rc_setup rcx_rules
                      min_layer max_layer}
    }
}

proc abutfix::config::expand {text path line_number} {
    set result ""
    while {[regexp -indices {\$\{?([A-Za-z_][A-Za-z0-9_]*)\}?} $text match name]} {
        set variable [string range $text {*}$name]
        if {![info exists ::env($variable)]} {
            abutfix::fail "$path line $line_number: environment variable $variable is not set"
        }
        append result [string range $text 0 [expr {[lindex $match 0] - 1}]] $::env($variable)
        set text [string range $text [expr {[lindex $match 1] + 1}] end]
    }
    return $result$text
}

proc abutfix::config::file_value {value path line_number} {
    set full [file normalize $value]
    if {![file isfile $full]} {
        abutfix::fail "$path line $line_number: file $value does not exist"
    }
    return $full
}

proc abutfix::config::read {path command} {
    variable keys
    variable kits
    variable required

    if {![file isfile $path]} {
        abutfix::fail "configuration $path does not exist"
    }
    set channel [open $path]
    set lines [split [::read $channel] \n]
    close $channel

    # Defaults
    set config [dict create path [file normalize $path] corner {} mode {} spef {} dont_touch {} \
                    fill_masters {} fill_forbidden {} fill_density_layer {} metal_fill_rules {} layer_map {} deck_layers {} \
                    eol_keepout {}]
    set kinds [dict create]
    foreach {key kind default} $keys {
        dict set kinds $key $kind
        if {$default ne ""} {
            dict set config $key $default
        }
    }

    # Parse one setting a line
    set seen {}
    set line_number 0
    foreach line $lines {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        regsub {\s+#.*$} $line {} line
        if {[catch {llength $line}]} {
            abutfix::fail "$path line $line_number: not a Tcl list: $line"
        }
        set words {}
        foreach word $line {
            lappend words [expand $word $path $line_number]
        }
        set key [lindex $words 0]
        set values [lrange $words 1 end]
        if {![dict exists $kinds $key]} {
            abutfix::fail "$path line $line_number: unknown key '$key'"
        }
        set kind [dict get $kinds $key]
        if {$kind ni {corner mode spef keepout} && $key in $seen} {
            abutfix::fail "$path line $line_number: key $key is given twice"
        }
        lappend seen $key
        if {[llength $values] == 0} {
            abutfix::fail "$path line $line_number: key $key has no value"
        }
        switch -- $kind {
            word {
                if {[llength $values] != 1} {
                    abutfix::fail "$path line $line_number: key $key takes one value"
                }
                dict set config $key [lindex $values 0]
            }
            words {
                dict set config $key $values
            }
            path {
                dict set config $key [file normalize [lindex $values 0]]
            }
            file {
                if {[llength $values] != 1} {
                    abutfix::fail "$path line $line_number: key $key takes one file"
                }
                dict set config $key [file_value [lindex $values 0] $path $line_number]
            }
            files {
                set files {}
                foreach value $values {
                    lappend files [file_value $value $path $line_number]
                }
                dict set config $key $files
            }
            layers {
                if {[llength $values] != 3} {
                    abutfix::fail "$path line $line_number: deck_layers takes the boundary, contact and first-metal layers as LAYER/DATATYPE"
                }
                foreach value $values {
                    if {![regexp {^[0-9]+/[0-9]+$} $value]} {
                        abutfix::fail "$path line $line_number: deck_layers value '$value' is not LAYER/DATATYPE"
                    }
                }
                dict set config $key $values
            }
            rails {
                if {[llength $values] != 1 || [lindex $values 0] ni {remove keep}} {
                    abutfix::fail "$path line $line_number: profile_rails is remove or keep"
                }
                dict set config $key [lindex $values 0]
            }
            number - count - sites {
                set value [lindex $values 0]
                if {[llength $values] != 1 || ![string is double -strict $value] || $value < 0} {
                    abutfix::fail "$path line $line_number: key $key needs one number of zero or more"
                }
                if {$kind eq "count" && (![string is integer -strict $value] || $value < 1)} {
                    abutfix::fail "$path line $line_number: key $key needs a positive integer"
                }
                if {$kind eq "sites" && ![string is integer -strict $value]} {
                    abutfix::fail "$path line $line_number: key $key needs a whole number of sites"
                }
                dict set config $key $value
            }
            corner {
                lassign $values name role
                set libraries [lrange $values 2 end]
                if {$role ni {slow typical fast} || [llength $libraries] == 0} {
                    abutfix::fail "$path line $line_number: corner needs a name, the role slow, typical or fast, and Liberty files"
                }
                if {[dict exists $config corner $name]} {
                    abutfix::fail "$path line $line_number: corner $name is given twice"
                }
                set files {}
                foreach library $libraries {
                    lappend files [file_value $library $path $line_number]
                }
                dict set config corner $name [dict create role $role libs $files]
            }
            mode {
                set name [lindex $values 0]
                set sdcs [lrange $values 1 end]
                if {[llength $sdcs] == 0} {
                    abutfix::fail "$path line $line_number: mode $name has no SDC file"
                }
                if {[dict exists $config mode $name]} {
                    abutfix::fail "$path line $line_number: mode $name is given twice"
                }
                set files {}
                foreach sdc $sdcs {
                    lappend files [file_value $sdc $path $line_number]
                }
                dict set config mode $name $files
            }
            keepout {
                if {[llength $values] != 5} {
                    abutfix::fail "$path line $line_number: eol_keepout takes a layer, the end-of-line width and the backward, side and forward extensions in um"
                }
                set layer [lindex $values 0]
                if {[dict exists $config eol_keepout $layer]} {
                    abutfix::fail "$path line $line_number: eol_keepout on $layer is given twice"
                }
                set sizes [lrange $values 1 end]
                foreach value $sizes {
                    if {![string is double -strict $value] || $value < 0} {
                        abutfix::fail "$path line $line_number: eol_keepout value '$value' is not a length of zero or more"
                    }
                }
                lassign $sizes width backward side forward
                if {$width == 0 || $side == 0 || $backward + $forward == 0} {
                    abutfix::fail "$path line $line_number: eol_keepout on $layer needs a width, a side extension and a backward or forward extension above zero"
                }
                dict set config eol_keepout $layer $sizes
            }
            spef {
                if {[llength $values] != 2} {
                    abutfix::fail "$path line $line_number: spef takes a corner name and a file"
                }
                lassign $values name file
                dict set config spef $name [file_value $file $path $line_number]
            }
        }
    }

    # Required keys
    foreach key [dict get $required $command] {
        if {$key in {corner mode}} {
            continue
        }
        if {![dict exists $config $key]} {
            abutfix::fail "configuration $path: key $key is required for $command"
        }
    }
    if {[dict get $config kit] ni $kits} {
        abutfix::fail "configuration $path: kit [dict get $config kit] is not supported (use [join $kits { or }])"
    }
    if {"corner" in [dict get $required $command]} {
        foreach role {slow typical fast} {
            set found 0
            dict for {name corner} [dict get $config corner] {
                if {[dict get $corner role] eq $role} {
                    incr found
                }
            }
            if {$role ne "typical" && $found != 1} {
                abutfix::fail "configuration $path: needs exactly one corner with role $role, found $found"
            }
            if {$found > 1} {
                abutfix::fail "configuration $path: at most one corner may have role typical, found $found"
            }
        }
        if {[dict size [dict get $config mode]] == 0} {
            abutfix::fail "configuration $path: no mode is given"
        }
        dict for {name file} [dict get $config spef] {
            if {![dict exists $config corner $name]} {
                abutfix::fail "configuration $path: spef names corner $name, which is not defined"
            }
        }
    }
    if {$command ne "characterize" && ![file isfile [dict get $config table]]} {
        abutfix::fail "configuration $path: table [dict get $config table] does not exist"
    }
    if {[dict get $config derate] > 0.5} {
        abutfix::fail "configuration $path: derate [dict get $config derate] is above 0.5"
    }
    foreach master [dict get $config fill_masters] {
        if {$master in [dict get $config fill_forbidden]} {
            abutfix::fail "configuration $path: fill master $master is also in fill_forbidden"
        }
    }
    return $config
}

# Scenes as a list of {mode corner}
proc abutfix::config::scenes {config} {
    set scenes {}
    foreach mode [dict keys [dict get $config mode]] {
        foreach corner [dict keys [dict get $config corner]] {
            lappend scenes [list $mode $corner]
        }
    }
    return $scenes
}
