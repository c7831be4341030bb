# Sourced in a timing session with propagated clocks and parasitics. Needs insertion_limit and
# skew_limit (time units of the session) and reports the late arrival at every register and macro
# clock pin: insertion is the latest, skew the spread of the late arrivals.
set register_arrivals {}
set macro_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    lappend macro_arrivals $arrival
  } else {
    lappend register_arrivals $arrival
  }
}
if {[llength $register_arrivals] == 0} {
  error "clock: no register clock pins"
}

set arrivals [concat $register_arrivals $macro_arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "clock: registers %d, late arrival %.1f to %.1f, mean %.1f" [llength $register_arrivals] \
  [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] $mean]
if {[llength $macro_arrivals] > 0} {
  puts [format "clock: macros %d, late arrival %.1f to %.1f" [llength $macro_arrivals] \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}
puts [format "clock: insertion %.1f (limit %.1f), skew %.1f (limit %.1f)" $latest $insertion_limit \
  [expr {$latest - $earliest}] $skew_limit]

if {$latest > $insertion_limit || $latest - $earliest > $skew_limit} {
  error "clock: insertion or skew over its limit"
}
