# Unit test harness

namespace eval ::harness {
    variable repo [file normalize [file join [file dirname [info script]] .. ..]]
    variable stem [file rootname [file tail $::argv0]]
    variable build [file join $repo build tests $stem]
    variable broken [expr {[info exists ::env(ABUTFIX_TEST_BROKEN)] && $::env(ABUTFIX_TEST_BROKEN) eq "1"}]
    variable only [expr {[info exists ::env(ABUTFIX_TEST_ONLY)] ? $::env(ABUTFIX_TEST_ONLY) : "*"}]
    variable load_errors {}
    variable redirects {}
    variable stubs {}
    variable count 0
}

# Paths
proc repo {args} {
    return [file join $::harness::repo {*}$args]
}

proc case {name} {
    if {[dict exists $::harness::redirects $name]} {
        return [dict get $::harness::redirects $name]
    }
    return [repo tests cases $name]
}

proc scratch {args} {
    file mkdir $::harness::build
    return [file join $::harness::build {*}$args]
}

proc progress {message} {
    puts "... $message"
    flush stdout
}

# Tool sources
proc tool_source {args} {
    foreach name $args {
        set path [repo abutfix $name.tcl]
        if {[catch {uplevel #0 [list source $path]} message]} {
            lappend ::harness::load_errors "cannot load abutfix/$name.tcl: [lindex [split $message \n] 0]"
        }
    }
}

# Assertions
proc fail {message} {
    return -code error -errorcode HARNESS_FAIL $message
}

proc check {condition what} {
    if {![uplevel 1 [list expr $condition]]} {
        fail "$what (failed: $condition)"
    }
}

proc check_equal {actual expected what} {
    if {$actual ne $expected} {
        fail "$what: got {$actual}, expected {$expected}"
    }
}

proc check_error {script pattern what} {
    if {![catch {uplevel 1 $script} message]} {
        fail "$what: no error (returned {[string range $message 0 200]})"
    }
    if {![string match -nocase $pattern $message]} {
        fail "$what: error {$message} does not match {$pattern}"
    }
    return $message
}

# Broken inputs
proc redirect_case {name path} {
    dict set ::harness::redirects $name $path
}

proc stub {name arguments body} {
    set name [uplevel 1 [list namespace which -command $name]]
    if {$name eq ""} {
        fail "stub: no such command"
    }
    set saved ::harness::saved[incr ::harness::count]
    rename $name $saved
    proc $name $arguments $body
    lappend ::harness::stubs $name $saved
    return $saved
}

# Replace a command by BODY, in which @ORIGINAL@ calls the command it replaces
proc wrap {name arguments body} {
    set saved [uplevel 1 [list stub $name $arguments {}]]
    set name [lindex $::harness::stubs end-1]
    proc $name $arguments [string map [list @ORIGINAL@ $saved] $body]
}

proc harness::restore {} {
    variable stubs
    foreach {name saved} $stubs {
        catch {rename $name {}}
        rename $saved $name
    }
    set stubs {}
    set ::harness::redirects {}
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return $path
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Derive a broken copy of a case file by a string map over its text
proc broken_copy {name mapping {suffix broken}} {
    set text [read_file [case $name]]
    set changed [string map $mapping $text]
    if {$changed eq $text} {
        fail "broken_copy $name: mapping changed nothing"
    }
    return [write_file [scratch "[file rootname $name].$suffix[file extension $name]"] $changed]
}

# Test
proc test {name body args} {
    if {![string match $::harness::only $name]} {
        return
    }
    set mutation [expr {[dict exists $args -broken] ? [dict get $args -broken] : ""}]
    set full "$::harness::stem.$name"
    if {$::harness::broken} {
        if {$mutation eq ""} {
            puts "FAIL $full: no broken input given"
            flush stdout
            return
        }
        set script "$mutation\n$body"
    } else {
        set script $body
    }

    if {[llength $::harness::load_errors]} {
        set code 1
        set message [lindex $::harness::load_errors 0]
    } else {
        set start [clock milliseconds]
        set code [catch {apply [list {} $script ::]} message options]
        set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
        if {$code == 1 && [dict get $options -errorcode] ne "HARNESS_FAIL"} {
            set message "error: $message"
            foreach line [lrange [split [dict get $options -errorinfo] \n] 1 6] {
                puts "    $line"
            }
        }
    }
    harness::restore

    set message [lindex [split $message \n] 0]
    if {$::harness::broken} {
        if {$code == 1} {
            puts "PASS $full (broken input caught: [string range $message 0 160])"
        } else {
            puts "FAIL $full: broken input not caught"
        }
    } elseif {$code == 0 || $code == 2} {
        puts "PASS $full ($seconds s)"
    } else {
        puts "FAIL $full: $message"
    }
    flush stdout
}

proc harness::finish {} {
    puts "END $::harness::stem"
    flush stdout
}
