# usage: tclsh scripts/budget_table.tcl PORTS_FILE PORTS_SDC RUN_FILE DOCUMENT
#        tclsh scripts/budget_table.tcl -check PORTS_FILE PORTS_SDC SUMMARY_FILE
set checking [expr {[lindex $argv 0] eq "-check"}]
if {$checking} {
  lassign [lrange $argv 1 end] ports_file ports_sdc summary_file
} else {
  lassign $argv ports_file ports_sdc run_file document
}
set placements {u_slice_sw u_slice_se u_slice_nw u_slice_ne}

# budgets of the port file and the setup uncertainty, by running the slice's functional constraints
# with every other command ignored
set sdc [interp create]
$sdc eval {
  set budgets {}
  set uncertainty 0
  set in_ports 0
  proc unknown {args} { return "" }
  proc get_ports {patterns} { return $patterns }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc record {kind arguments} {
    set value [lindex $arguments [expr {[lsearch $arguments -max] + 1}]]
    if {"-max" ni $arguments || !$::in_ports} return
    foreach pattern [lindex $arguments end] {
      lappend ::budgets [list $kind $pattern $value]
    }
  }
  proc set_input_delay {args} { record input $args }
  proc set_output_delay {args} { record output $args }
  proc set_clock_uncertainty {args} {
    if {"-setup" in $args} { set ::uncertainty [lindex $args [expr {[lsearch $args -setup] + 1}]] }
  }
}
$sdc eval [list set ports_sdc $ports_sdc]
$sdc eval {
  rename source tcl_source
  proc source {file} {
    if {[file tail $file] ne [file tail $::ports_sdc]} return
    set ::in_ports 1
    uplevel #0 [list tcl_source $::ports_sdc]
    set ::in_ports 0
  }
}
$sdc eval [list tcl_source [file join [file dirname $ports_sdc] obb_slice.func.sdc]]
set budgets [$sdc eval {set budgets}]
set uncertainty [$sdc eval {set uncertainty}]
if {[llength $budgets] == 0} {
  error "budget table: no port delays in $ports_sdc"
}

proc budget_of {budgets direction port} {
  foreach entry $budgets {
    lassign $entry kind pattern value
    if {$kind eq $direction && [string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      return $value
    }
  }
  return ""
}

# per port group, placement: the worst bit and its slack, and the delay seen at the pin
set channel [open $ports_file]
set groups {}
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line instance port direction slack arrival required clock_mean period
  set budget [budget_of $budgets $direction $port]
  if {$budget eq ""} continue
  regexp {^([^\[]+)(\[(\d+)\])?$} $port -> group -> bit
  set key [list $direction $group]
  dict set groups $key budget $budget
  dict set groups $key bits $bit 1
  if {![string is double -strict $slack] || $slack > 1e20} continue
  if {$direction eq "input"} {
    set seen [expr {$arrival - $clock_mean}]
  } else {
    set seen [expr {$period - $uncertainty + $clock_mean - $required}]
  }
  if {![dict exists $groups $key $instance] || $slack < [lindex [dict get $groups $key $instance] 0]} {
    dict set groups $key $instance [list $slack $bit]
  }
  if {![dict exists $groups $key seen] || $seen > [dict get $groups $key seen]} {
    dict set groups $key seen $seen
  }
}
close $channel

# A port is over its budget where the top takes more than the budget outside the pin in any
# placement. Each port group gets a verdict line with the key that signoff/pending would list.
proc over {values} {
  if {![dict exists $values seen]} {
    return ""
  }
  set excess [expr {[dict get $values seen] - [dict get $values budget]}]
  return [expr {$excess > 0 ? $excess : ""}]
}

if {$checking} {
  set lines {}
  foreach key [lsort [dict keys $groups]] {
    lassign $key direction group
    set values [dict get $groups $key]
    if {![dict exists $values seen]} {
      error "budget check: no timed path through $direction $group"
    }
    set excess [over $values]
    lappend lines [format "flat: budget %s %s %.1f ps %s the pin, budget %s ps: %s %s" $direction $group \
      [dict get $values seen] [expr {$direction eq "input" ? "before" : "after"}] [dict get $values budget] \
      [expr {$excess eq "" ? "met" : "miss"}] flat_budget_$group]
  }
  set channel [open $summary_file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  exit 0
}

proc cell {entry} {
  if {$entry eq ""} {
    return "none"
  }
  lassign $entry slack bit
  return [format "%.1f%s" $slack [expr {$bit eq "" ? "" : " \[$bit\]"}]]
}

proc table {groups direction heading placements} {
  set rows {}
  dict for {key values} $groups {
    lassign $key kind group
    if {$kind ne $direction} continue
    set bits [dict get $values bits]
    set width [expr {[dict exists $bits ""] ? 1 : [dict size $bits]}]
    set row [list $group $width [dict get $values budget]]
    foreach placement $placements {
      lappend row [cell [expr {[dict exists $values $placement] ? [dict get $values $placement] : ""}]]
    }
    lappend row [expr {[dict exists $values seen] ? [format "%.1f" [dict get $values seen]] : "none"}]
    set excess [over $values]
    lappend row [expr {$excess eq "" ? "no" : [format "yes, %.1f" $excess]}]
    lappend rows $row
  }
  set header [concat [list port bits "budget (ps)"] $placements [list $heading "over budget (ps)"]]
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  lappend lines [join [lmap value $header width $widths {format %-*s $width $value}] " "]
  lappend lines $rule
  foreach row [lsort -index 0 $rows] {
    lappend lines [string trimright [join [lmap value $row width $widths {format %-*s $width $value}] " "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# run record
set channel [open $run_file]
set run [read $channel]
close $channel
regexp -line {^started (.*)$} $run -> started
regexp -line {^commit (\S+)} $run -> commit
set stamps {}
foreach {-> file stamp} [regexp -all -inline -line {^input (\S+) (\S+ \S+) } $run] {
  dict set stamps [expr {[string match *obb_slice* $file] ? "slice" : "top"}] $stamp
}

set text "Generated by ``make budget-table`` (scripts/budget_table.tcl) from the flat run of $started\
at commit $commit, on the routed slice of [dict get $stamps slice] and the routed top of [dict get $stamps top].\
Each placement column gives the slack at SS in ``func`` of the worst bit, which is named in brackets.\
The next column gives the worst delay seen outside the slice in any placement, counted from the mean\
clock arrival at that slice's registers as the budget is, and the last flags a port where that delay exceeds\
the budget.\n\n"
append text "[table $groups input {delay before pin (ps)} $placements]\n\n"
append text "[table $groups output {delay after pin (ps)} $placements]\n"

# replace the generated part of the document
set channel [open $document]
set content [read $channel]
close $channel
set begin ".. generated budget tables begin\n"
set end ".. generated budget tables end\n"
set first [string first $begin $content]
set last [string first $end $content]
if {$first < 0 || $last < $first} {
  error "budget table: no generated part in $document"
}
set content "[string range $content 0 [expr {$first + [string length $begin] - 1}]]\n$text\n[string range $content $last end]"
set channel [open $document w]
puts -nonewline $channel $content
close $channel
puts "budget table: [dict size $groups] port groups written to $document"
