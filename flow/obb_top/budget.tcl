set macro_masters {fakeram7_2048x39}
source flow/obb_top/settings.tcl

# The top's side of the slice output budgets. One slice constraint set is the budget of all four
# placements: behind every slice output the top may take at most the slice's maximum output
# delay, counted from the mean clock arrival at that slice's registers. The flat timing of r69
# and r70 found the top taking 613.3 ps behind in_credit of the south slices, against 600 ps,
# with 78.6 ps of setup slack left, so neither the timing repair nor the ECO rounds, which work
# on slack, had reason to touch those paths. Their cells after the pin were RVT and a BUFx3
# drove 24 fF of wire there (151.7 ps at SS). This stage gives every cell of the top on such
# a path the SLVT cell of the same function and drive. The footprint is the same, so the placement
# and the wires stay as they are.

# setup at SS for the budgets, hold at FF to see that the faster cells leave hold met
define_corners ss ff
rename read_liberty read_liberty_corner
proc read_liberty {file} {
  read_liberty_corner -corner ss $file
  read_liberty_corner -corner ff [string map {_SS_ _FF_} $file]
}
source flow/common.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty
read_lef $::env(SLICE_LEF)
read_liberty -corner ss $::env(SLICE_LIB)
read_liberty -corner ff $::env(SLICE_LIB_FF)

set ::clock_tree_built 1
source flow/obb_top/ports.tcl
set ::ports::label budget
load_design_with_ports obb_top $::env(IN) $::env(SDC)
set_wire_rc -clock -layer M5
source flow/obb_top/clock.tcl
set report_dir $::env(REPORTS)
file mkdir $report_dir

# the wires of the input layout, extracted from its DEF as the sign-off extracts the final one
set spef $report_dir/budget.spef
exec env DEF=$::env(IN_DEF) SPEF=$spef MACRO_LEFS=$::env(SLICE_LEF):$platform/lef/fakeram7_2048x39.lef \
  {*}$::env(EXTRACT) flow/extract.tcl >& $report_dir/budget.extract.log
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
align_port_references

# The budget and its ports from the slice's constraint set, and the setup uncertainty from the
# top's, which the budget table subtracts as this stage does.
proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
set ports_text [read_file $::env(SLICE_PORTS_SDC)]
if {![regexp {set\s+lane_outputs\s+\[get_ports\s+\{([^\}]+)\}\]} $ports_text -> output_patterns] || \
    ![regexp {set_output_delay\s+\{\*\}\$core\s+-max\s+(\S+)\s+\$lane_outputs} $ports_text -> budget]} {
  error "budget: no maximum output delay of the lane outputs in $::env(SLICE_PORTS_SDC)"
}
if {![regexp {set_clock_uncertainty\s+-setup\s+(\S+)} [read_file $::env(SDC)] -> uncertainty]} {
  error "budget: no setup uncertainty in $::env(SDC)"
}
set period [get_property [get_clocks core_clk] period]
# The view gives the slice's earliest and latest register, and the latest stands for the mean. On
# r70's layout this stage read 614.6 ps behind in_credit[0] of u_slice_sw where the flat timing,
# from the mean of the slice's registers, read 613.3 ps; the margin covers what is left between
# the two.
set margin 10.0
set limit [expr {$budget - $margin}]

set slices [lsort [lmap inst [get_cells -filter "ref_name == obb_slice" *] {get_full_name $inst}]]
if {[llength $slices] != 4} {
  error "budget: [llength $slices] slices, not 4"
}

# delay taken behind one slice output pin, as the budget table counts it
proc seen_after {slice pin} {
  set required [expr {min([get_property $pin required_max_rise], [get_property $pin required_max_fall])}]
  if {![string is double -strict $required] || $required > 1e20} {
    return ""
  }
  return [expr {$::period - $::uncertainty + [slice_arrival $slice max] - $required}]
}

# every slice output pin over the limit, worst first
proc over_limit {} {
  set over {}
  foreach slice $::slices {
    foreach pattern $::output_patterns {
      foreach pin [get_pins -quiet $slice/$pattern] {
        set seen [seen_after $slice $pin]
        if {$seen ne "" && $seen > $::limit} {
          lappend over [list $seen [get_full_name $pin] $slice]
        }
      }
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

set before_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set over [over_limit]
puts [format "budget: %s ps behind each slice output (%s), this stage acts above %.1f ps; %d pins over it" \
  $budget $output_patterns $limit [llength $over]]
set swapped [dict create]
foreach entry $over {
  lassign $entry seen name slice
  set pin [get_pins $name]
  set cells 0
  foreach path_end [find_timing_paths -path_delay max -through $pin -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set inst_pin [get_property $point pin]
      set inst [get_property $inst_pin instance]
      if {$inst eq "" || [string match $slice/* [get_full_name $inst_pin]]} continue
      set inst_name [get_full_name $inst]
      if {[dict exists $swapped $inst_name]} continue
      set cell [get_property [get_property $inst liberty_cell] name]
      # registers keep their cells, which the clock tree and the scan chains were built with
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell]} continue
      if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $cell -> base]} continue
      set master ${base}_ASAP7_75t_SL
      if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "budget: no cell $master for $inst_name"
      }
      replace_cell $inst $master
      dict set swapped $inst_name $cell
      incr cells
    }
  }
  puts [format "budget: %s %.1f ps, %d cells take their SLVT cell" $name $seen $cells]
}

# The quote inputs. The top's constraints count the quote input delays from the register nearest
# the mean clock arrival; the top's sign-off finds it among the top's registers, the flat timing
# among both levels' registers, and there it is a slice register (673.7 ps late at SS on r70's
# layout). The ECO closes the quote input paths to its own target of 5 ps, and the flat timing of
# r70 read them about 15 ps worse: -4.8 ps at u_ingress.tail_data0[115] from qin0_valid, whose
# register was an RVT SDFHx2 with 33.4 ps of setup time at SS. Each register at the end of a quote
# input path with less than quote_margin of setup here takes the SLVT cell of its drive, as the
# ECO does below its own threshold, and keeps it only while the worst hold over SS and FF stays
# where the ECO left it. With a floor of 3 ps instead, 63 registers took the cell and the worst
# hold came down from 4.5 to 3.0 ps, within the 2 ps that the sign-off has read apart from this
# flow.
set quote_ports [get_ports {qin0_valid qin0_data[*] qin1_valid qin1_data[*]}]
set quote_margin 25.0
set hold_floor [expr {$before_hold - 0.05}]
set quote_registers 0
set quote_kept_rvt 0
set seen_registers [dict create]
foreach path_end [find_timing_paths -path_delay max -from $quote_ports -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $quote_margin] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin direction] ne "input"} continue
  set inst [$pin instance]
  set inst_name [get_full_name $inst]
  if {[dict exists $seen_registers $inst_name]} continue
  dict set seen_registers $inst_name 1
  set cell [get_property [get_property $inst liberty_cell] name]
  if {![regexp {^(SDFH[^_]*)_ASAP7_75t_[RL]$} $cell -> base]} continue
  set master ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "budget: no cell $master for $inst_name"
  }
  replace_cell $inst $master
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor} {
    replace_cell $inst $cell
    incr quote_kept_rvt
    continue
  }
  dict set swapped $inst_name $cell
  incr quote_registers
}
puts [format "budget: %d registers behind quote inputs with less than %.1f ps of setup take their SLVT cell, %d keep theirs for hold" \
  $quote_registers $quote_margin $quote_kept_rvt]

set after_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set after_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach entry $over {
  lassign $entry seen name slice
  puts [format "budget: %s %.1f ps after the swaps" $name [seen_after $slice [get_pins $name]]]
}
set left [over_limit]
foreach entry $left {
  lassign $entry seen name slice
  puts [format "budget: %s still %.1f ps" $name $seen]
}
set channel [open $report_dir/budget_cells.txt w]
puts $channel "# instance cell_before cell_after"
dict for {inst_name cell} $swapped {
  puts $channel [list $inst_name $cell [get_property [get_property [get_cells $inst_name] liberty_cell] name]]
}
close $channel
puts [format "budget: %d cells swapped, %d pins over %.1f ps left; setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps over SS and FF" \
  [dict size $swapped] [llength $left] $limit $before_setup $after_setup $before_hold $after_hold]

write_stage $::env(OUT)
write_def $::env(DEF)
