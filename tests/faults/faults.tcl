#!/usr/bin/env tclsh
# Planted fault table

set root [file normalize [file join [file dirname [info script]] .. ..]]
set table_path [expr {[info exists ::env(FAULTS_TABLE)] ? [file normalize $::env(FAULTS_TABLE)] : [file join $root tests faults faults.tsv]}]
set columns {id file operator check status line}
set operators {invert_comparison swap_logic increment_constant decrement_constant drop_line swap_arguments negate_condition}

proc fail {message} {
  puts stderr "faults: error: $message"
  exit 2
}

proc read_lines {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {[string index $text end] eq "\n"} { set text [string range $text 0 end-1] }
  return [split $text "\n"]
}

proc language {path} {
  switch -glob -- $path {
    *.tcl - *.sdc { return tcl }
    *.drc - *.rb { return ruby }
    *.mk - *Makefile { return make }
    default { fail "no operators for $path" }
  }
}

# Read the table
proc rows {} {
  if {![file isfile $::table_path]} { fail "no table $::table_path" }
  set rows {}
  set header 0
  foreach line [read_lines $::table_path] {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set fields [split $line "\t"]
    if {$fields eq $::columns} { set header 1; continue }
    if {!$header || [llength $fields] != [llength $::columns]} { fail "cannot read the table line: $line" }
    set row [dict create]
    foreach column $::columns field $fields { dict set row $column $field }
    if {[dict get $row operator] ni $::operators} { fail "unknown operator in: $line" }
    lappend rows $row
  }
  if {!$header} { fail "the table has no column line" }
  return $rows
}

# Find the first token that an operator changes: {start end replacement}, or empty
proc comparison_site {text} {
  set flip {< >= > <= <= > >= < == != != ==}
  for {set index 0} {$index < [string length $text]} {incr index} {
    foreach token {<= >= == != < >} {
      set end [expr {$index + [string length $token] - 1}]
      if {[string range $text $index $end] ne $token} { continue }
      set before [string index $text [expr {$index - 1}]]
      set after [string index $text [expr {$end + 1}]]
      if {$before in {< > = ! -} || $after in {< > = ~}} { break }
      return [list $index $end [dict get $flip $token]]
    }
  }
  if {[regexp -indices {(?:^|[^\w$])(eq|ne)(?=\s)} $text -> word]} {
    lassign $word start end
    return [list $start $end [expr {[string range $text $start $end] eq "eq" ? "ne" : "eq"}]]
  }
  return {}
}

proc logic_site {text} {
  if {[regexp -indices {&&|\|\|} $text site]} {
    lassign $site start end
    return [list $start $end [expr {[string range $text $start $end] eq "&&" ? "||" : "&&"}]]
  }
  return {}
}

proc constant_site {text step} {
  if {![regexp -indices {(?:^|[^\w.$:-])(-?[0-9]+(?:\.[0-9]+)?)(?![\w.])} $text -> number]} { return {} }
  lassign $number start end
  set value [string range $text $start $end]
  if {[regexp {^(-?[0-9]+)\.([0-9]+)$} $value -> whole fraction]} {
    set places [string length $fraction]
    set changed [format %.${places}f [expr {$value + $step * pow(10, -$places)}]]
  } else {
    set changed [expr {$value + $step}]
  }
  return [list $start $end $changed]
}

proc argument_site {text kind} {
  if {$kind eq "ruby"} {
    set pattern {\w\(([^(),\s]+), ([^(),\s]+)[,)]}
  } else {
    set pattern {\[\S+ ([^\s\[\]{}"]+) ([^\s\[\]{}"]+)}
  }
  if {![regexp -indices $pattern $text -> first second]} { return {} }
  lassign $first start middle
  lassign $second other end
  set a [string range $text $start $middle]
  set b [string range $text $other $end]
  if {$a eq $b} { return {} }
  return [list $start $end "$b[string range $text [expr {$middle + 1}] [expr {$other - 1}]]$a"]
}

proc condition_site {text kind} {
  if {$kind eq "tcl"} {
    if {![regexp -indices {(?:^|\s)(?:if|elseif|while) (\{)} $text -> open]} { return {} }
    set start [lindex $open 0]
    set depth 0
    for {set index $start} {$index < [string length $text]} {incr index} {
      switch -- [string index $text $index] {
        "\{" { incr depth }
        "\}" {
          if {[incr depth -1] == 0} {
            return [list $start $index "\{!([string range $text [expr {$start + 1}] [expr {$index - 1}]])\}"]
          }
        }
      }
    }
    return {}
  }
  if {$kind eq "ruby" && [regexp -indices {(?:^|\s)(?:if|unless) (.+?)(?: then)?$} $text -> condition]} {
    lassign $condition start end
    return [list $start $end "!([string range $text $start $end])"]
  }
  return {}
}

# Apply one operator to a line; return the new line, or an error when it does not apply
proc mutate {text operator kind} {
  set trimmed [string trim $text]
  set structural [expr {[regexp {^[\}\])]*$} $trimmed] || [regexp {(\{|\\| do|\|)$} $trimmed] || $trimmed in {end else}}]
  switch -- $operator {
    invert_comparison { set site [expr {$kind eq "make" ? {} : [comparison_site $text]}] }
    swap_logic { set site [expr {$kind eq "make" ? {} : [logic_site $text]}] }
    increment_constant { set site [constant_site $text 1] }
    decrement_constant { set site [constant_site $text -1] }
    swap_arguments { set site [expr {$kind eq "make" ? {} : [argument_site $text $kind]}] }
    negate_condition { set site [condition_site $text $kind] }
    drop_line {
      if {$structural || ($kind eq "tcl" && ![info complete $text])} { error "not a whole statement" }
      return ""
    }
  }
  if {$site eq ""} { error "$operator does not apply" }
  lassign $site start end replacement
  set changed [string replace $text $start $end $replacement]
  if {$kind eq "tcl" && [info complete $text] != [info complete $changed]} { error "$operator breaks the syntax" }
  return $changed
}

# Replace the row's line in a copy of the tree; every row must match exactly one line
proc apply_row {row tree} {
  set path [file join $tree [dict get $row file]]
  if {![file isfile $path]} { error "[dict get $row file] is missing" }
  set lines [read_lines $path]
  set found [lsearch -all -exact [lmap line $lines { string trim $line }] [dict get $row line]]
  if {[llength $found] != 1} { error "the line is found [llength $found] times in [dict get $row file]: [dict get $row line]" }
  set index [lindex $found 0]
  set changed [mutate [lindex $lines $index] [dict get $row operator] [language $path]]
  if {[dict get $row operator] eq "drop_line"} {
    set lines [lreplace $lines $index $index]
  } else {
    set lines [lreplace $lines $index $index $changed]
  }
  set stream [open $path w]
  puts $stream [join $lines "\n"]
  close $stream
  return [list [expr {$index + 1}] [string trim $changed]]
}

# Split FILE or FILE:FIRST-LAST into {file first last}; the range holds line numbers of the file as it is now
proc span {spec} {
  if {[regexp {^(.+):([0-9]+)-([0-9]+)$} $spec -> file first last]} {
    if {$first < 1 || $last < $first} { fail "bad line range in $spec" }
  } else {
    lassign [list $spec 1 ""] file first last
  }
  if {![file isfile [file join $::root $file]]} { fail "no file $file" }
  if {$last ne "" && $last > [llength [read_lines [file join $::root $file]]]} { fail "$spec runs past the end of $file" }
  return [list $file $first $last]
}

# Draw new rows from the given files and append them to the table; checks pairs file patterns with the check of each
proc draw {seed count checks files} {
  expr {srand($seed)}
  set rows [rows]
  set taken [lmap row $rows { list [dict get $row file] [dict get $row line] }]
  set next [expr {[llength $rows] + 1}]
  set candidates {}
  foreach spec $files {
    lassign [span $spec] file first last
    set kind [language $file]
    set lines [read_lines [file join $::root $file]]
    set trimmed [lmap line $lines { string trim $line }]
    set number 0
    foreach line $lines text $trimmed {
      incr number
      if {$number < $first || ($last ne "" && $number > $last)} { continue }
      if {$text eq "" || [string index $text 0] eq "#" || [string first "\t" $text] >= 0} { continue }
      if {[llength [lsearch -all -exact $trimmed $text]] != 1 || [list $file $text] in $taken} { continue }
      set usable {}
      foreach operator $::operators {
        if {![catch {mutate $line $operator $kind}]} { lappend usable $operator }
      }
      if {$usable ne ""} { lappend candidates [list $file $text $usable] }
    }
  }
  if {[llength $candidates] < $count} { fail "only [llength $candidates] lines can take a fault" }
  set drawn {}
  for {set index 0} {$index < $count} {incr index} {
    set pick [expr {int(rand() * [llength $candidates])}]
    lassign [lindex $candidates $pick] file text usable
    set candidates [lreplace $candidates $pick $pick]
    set operator [lindex $usable [expr {int(rand() * [llength $usable])}]]
    set check ""
    foreach {pattern name} $checks {
      if {[string match $pattern $file]} { set check $name; break }
    }
    if {$check eq ""} { fail "no check for $file" }
    lappend drawn [join [list F$next $file $operator $check active $text] "\t"]
    incr next
  }
  set stream [open $::table_path a]
  puts $stream "# draw with seed $seed, $count from [join $files {, }]; checks: $checks"
  foreach line $drawn {
    puts $stream $line
    puts "faults: drew $line"
  }
  close $stream
}

set command [lindex $argv 0]
switch -- $command {
  draw {
    if {[llength $argv] < 5 || [llength [lindex $argv 3]] % 2} { fail "usage: faults.tcl draw SEED COUNT {PATTERN CHECK ...} FILE\[:FIRST-LAST\]..." }
    lassign $argv - seed count checks
    draw $seed $count $checks [lrange $argv 4 end]
  }
  rows {
    foreach row [rows] { puts [join [lmap column $columns { dict get $row $column }] "\t"] }
  }
  apply {
    if {[llength $argv] != 3} { fail "usage: faults.tcl apply ID TREE" }
    lassign $argv - id tree
    set row [lsearch -inline -index 1 [rows] $id]
    if {$row eq ""} { fail "no row $id" }
    if {[catch {apply_row $row $tree} result]} { fail "$id: $result" }
    lassign $result number changed
    if {[dict get $row operator] eq "drop_line"} { set changed "dropped" }
    puts "faults: $id planted in [dict get $row file] line $number: $changed"
  }
  default { fail "usage: faults.tcl draw|rows|apply ..." }
}
