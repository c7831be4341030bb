# Slice insertion from the slow view, earliest (min) or latest (max) register, at the slew that the
# trunk gives its clock pin. A view written with ideal clocks has it as a scalar 0.
proc slice_insertion {lib_file kind slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first ${kind}_clock_tree_path $text]
  if {$start < 0 || ![regexp -start $start {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
      $text -> template values]} {
    error "clock: no ${kind}_clock_tree_path on the slice clock pin in $lib_file"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set start [string first "lu_table_template($template)" $text]
  if {$start < 0 || ![regexp -start $start {index_1\s*\(\s*"([^"]+)"} $text -> index]} {
    error "clock: no index for the template $template in $lib_file"
  }
  set index [split $index ,]
  if {[llength $index] != [llength $values]} {
    error "clock: $template has [llength $index] slews for [llength $values] values in $lib_file"
  }
  for {set point 1} {$point < [llength $index] - 1} {incr point} {
    if {$slew <= [lindex $index $point]} break
  }
  set slew_low [lindex $index [expr {$point - 1}]]
  set slew_high [lindex $index $point]
  set value_low [lindex $values [expr {$point - 1}]]
  set value_high [lindex $values $point]
  return [expr {$value_low + ($value_high - $value_low) * ($slew - $slew_low) / ($slew_high - $slew_low)}]
}

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock: no clock arrival at $pin"
  }
  return $value
}
proc slice_arrival {name kind} {
  set slew [get_property [get_pins $name/clk] slew_max_rise]
  return [expr {[arrival $name/clk] + [slice_insertion $::env(SLICE_LIB) $kind $slew]}]
}
proc core_register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc report_clock_insertion {report_file} {
  set slices [lmap inst [get_cells -filter "ref_name == obb_slice" *] {get_full_name $inst}]
  if {[llength $slices] != 4} {
    error "clock: [llength $slices] slices, not 4"
  }
  set arrivals [core_register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set flat_low [tcl::mathfunc::min {*}$arrivals]
  set flat_high [tcl::mathfunc::max {*}$arrivals]
  set lines [list [format "clock: core_clk registers %d, arrival %.1f to %.1f, mean %.1f ps" [llength $arrivals] \
    $flat_low $flat_high $mean]]
  foreach name [lsort $slices] {
    set slice_low [slice_arrival $name min]
    set slice_high [slice_arrival $name max]
    set flat_low [expr {min($flat_low, $slice_low)}]
    set flat_high [expr {max($flat_high, $slice_high)}]
    lappend lines [format "clock: %s pin %.1f ps (limit 280), slew %.1f ps, slice registers %.1f to %.1f ps" \
      $name [arrival $name/clk] [get_property [get_pins $name/clk] slew_max_rise] $slice_low $slice_high]
  }
  set axi_arrivals [lmap pin [all_registers -clock_pins -clock axi_clk] {get_property $pin arrival_max_rise}]
  if {[llength $axi_arrivals] == 0} {
    error "clock: no axi_clk registers"
  }
  lappend lines [format "clock: axi_clk registers %d, arrival %.1f to %.1f ps (limit 765)" [llength $axi_arrivals] \
    [tcl::mathfunc::min {*}$axi_arrivals] [tcl::mathfunc::max {*}$axi_arrivals]]
  lappend lines [format "clock: axi_clk_out port %.1f ps" [get_property [get_ports axi_clk_out] arrival_max_rise]]
  lappend lines [format "clock: insertion %.1f ps (limit 650), skew across both levels %.1f ps (limit 120)" \
    $flat_high [expr {$flat_high - $flat_low}]]
  set channel [open $report_file w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}


proc clock_buffer {master name input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  # the net takes a name of its own, since a netlist reader refuses a cell and a wire of one name
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# The buffer takes the listed load pins of the net on a net of its own, which delays them by one
# stage.
proc delay_loads {net loads master name x y} {
  set output [clock_buffer $master $name $net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# The middle of the slices' register arrivals (pin plus the view's insertion) against the mean of
# the top's core_clk registers, in ps.
proc balance_difference {} {
  set arrivals [core_register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set slices [lmap inst [get_cells -filter "ref_name == obb_slice" *] {get_full_name $inst}]
  set low [tcl::mathfunc::min {*}[lmap name $slices {slice_arrival $name min}]]
  set high [tcl::mathfunc::max {*}[lmap name $slices {slice_arrival $name max}]]
  return [expr {($low + $high) / 2 - $mean}]
}
