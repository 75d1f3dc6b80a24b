#!/usr/bin/env tclsh
# Residuals of a repair against a list of known misses

# A repair exits 0 when no weakpoint is left for a reason that counts against the bar, and 1 when one is. The known
# misses name each such weakpoint by its two instances and its reason, so the check passes when the repair leaves
# exactly the listed ones, and fails on any other, on a listed one that is no longer left, and on any other exit.

set excused {FIXED_PAIR NO_LEGAL_MOVE}

proc usage {} {
    puts stderr "usage: check_residuals.tcl -expected FILE -residuals residuals.tsv -status N"
    exit 2
}

array set option {}
foreach {key value} $argv {
    switch -- $key {
        -expected - -residuals - -status { set option($key) $value }
        default { usage }
    }
}
foreach key {-expected -residuals -status} {
    if {![info exists option($key)]} { usage }
}
set status $option(-status)
if {![string is integer -strict $status] || $status ni {0 1}} {
    puts "check_residuals: FAIL: the repair exited with status $status"
    exit 1
}
# Read a whole file, or fail
proc contents {path} {
    if {![file isfile $path] || [catch {
        set channel [open $path r]
        set text [read $channel]
        close $channel
    }]} {
        puts "check_residuals: FAIL: $path is missing or cannot be read"
        exit 1
    }
    return $text
}

# Read the known misses: left instance, right instance, reason, then why
set expected [dict create]
set number 0
foreach line [split [contents $option(-expected)] \n] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] < 4} {
        puts "check_residuals: FAIL: $option(-expected) line $number is not left, right, reason and why, tab-separated"
        exit 1
    }
    if {[string trim [lindex $fields 3]] eq ""} {
        puts "check_residuals: FAIL: $option(-expected) line $number gives no reason"
        exit 1
    }
    if {[dict exists $expected [lrange $fields 0 2]]} {
        puts "check_residuals: FAIL: $option(-expected) line $number lists [lrange $fields 0 2] again"
        exit 1
    }
    dict set expected [lrange $fields 0 2] [lindex $fields 3]
}

# Read the residuals that count against the bar
set left_now [dict create]
set counted 0
set header ""
set number 0
foreach line [split [contents $option(-residuals)] \n] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {$header eq ""} {
        set header $fields
        if {[lrange $header 0 5] ne {x_um y_um rule left right reason}} {
            puts "check_residuals: FAIL: $option(-residuals) has no residual header"
            exit 1
        }
        continue
    }
    if {[llength $fields] < 6} {
        puts "check_residuals: FAIL: $option(-residuals) line $number is not a residual"
        exit 1
    }
    lassign $fields x y rule left right reason
    if {$reason ni $excused} {
        dict lappend left_now [list $left $right $reason] $line
        incr counted
    }
}
if {$header eq ""} {
    puts "check_residuals: FAIL: $option(-residuals) has no residual header"
    exit 1
}
if {$status == 0 && $counted > 0} {
    puts "check_residuals: FAIL: the repair exited 0 and left $counted weakpoints that count against the bar"
    exit 1
}
if {$status == 1 && [dict size $left_now] == 0} {
    puts "check_residuals: FAIL: the repair exited 1 and left no weakpoint that counts against the bar"
    exit 1
}

# Compare
set failed 0
dict for {key lines} $left_now {
    foreach line $lines {
        if {[dict exists $expected $key]} {
            puts "check_residuals: known miss: $key: [dict get $expected $key]"
        } else {
            puts "check_residuals: FAIL: left and not listed: $line"
            set failed 1
        }
    }
}
dict for {key why} $expected {
    if {![dict exists $left_now $key]} {
        puts "check_residuals: FAIL: listed but no longer left, take it off the list: $key"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "check_residuals: pass, $counted weakpoints left, every one a listed known miss"
