set macro_masters {fakeram7_2048x39}
source flow/obb_top/settings.tcl

# The slice clock pins brought earlier on the routed layout, with the two levels kept in balance.
# The clock tree stage places the trunk's buffers and estimates its wires as M7, but the router
# moves parts of the vertical runs to M5 where the spine's M7 is full, and the spine's signals
# decide how much. The slice pins then come later than the tree was built for, and the latest
# of them sets the chip's clock insertion. A trunk buffer that takes the SLVT cell of its drive
# brings every slice pin earlier, and a buffer that every register of the top passes brings the
# top's registers earlier. This stage swaps such buffers in pairs of equal gain, one on each side,
# so that the paths between the levels, and the port delays, which count from a register, keep
# their timing. The footprint is the same, so the placement and the wires stay as they are.

# arrivals at SS, hold at SS and FF to see that the faster cells leave it where it was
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
set ::ports::label trunk
load_design_with_ports obb_top $::env(IN) $::env(SDC)
set_wire_rc -clock -layer M5
source flow/obb_top/clock.tcl
set report_dir $::env(REPORTS)
file mkdir $report_dir
set block [ord::get_db_block]

# the wires of the input layout, extracted from its DEF as the sign-off extracts the final one
set spef $report_dir/trunk.spef
exec env DEF=$::env(IN_DEF) SPEF=$spef MACRO_LEFS=$::env(SLICE_LEF):$platform/lef/fakeram7_2048x39.lef \
  {*}$::env(EXTRACT) flow/extract.tcl >& $report_dir/trunk.extract.log
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
align_port_references

# The trunk buffers that every slice pin passes, and the register side's buffers that every top
# register passes: from the clk port net's other load down to the first buffer with more than one
# load.
set clock_net [[$block findBTerm clk] getNet]
set trunk_side {}
set register_side {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set side [expr {[$inst getName] eq "clock_trunk_0" ? "trunk" : "register"}]
  while {1} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "trunk: [$inst getName] on the $side side of the clock root is no buffer"
    }
    lappend ${side}_side [$inst getName]
    set loads [lmap load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      $load getInst
    }]
    if {[llength $loads] != 1} break
    set inst [lindex $loads 0]
  }
}
if {[llength $trunk_side] == 0 || [llength $register_side] == 0} {
  error "trunk: [llength $trunk_side] common trunk and [llength $register_side] common register buffers"
}

set slices [lsort [lmap inst [get_cells -filter "ref_name == obb_slice" *] {get_full_name $inst}]]
proc top_mean {} {
  set arrivals [core_register_arrivals]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
# the latest slice pin, and the slice pins against the top's registers, at SS
proc latest_pin {} {
  return [tcl::mathfunc::max {*}[lmap slice $::slices {arrival $slice/clk}]]
}
proc balance {} {
  return [expr {[latest_pin] - [top_mean]}]
}
proc report_pins {label} {
  set pins [lmap slice $::slices {format "%s %.1f" $slice [arrival $slice/clk]}]
  puts [format "trunk: slice clock pins %s at SS: %s ps; top registers %.1f ps on average" $label \
    [join $pins {, }] [top_mean]]
}
proc slvt_of {name} {
  set cell [[[$::block findInst $name] getMaster] getName]
  if {![regexp {^(BUF\w+)_ASAP7_75t_L$} $cell -> base]} {
    return ""
  }
  set master ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "trunk: no cell $master for $name"
  }
  return $master
}
proc swap {name master} {
  replace_cell [get_cells $name] $master
}

# A pair is kept when the balance moves by at most pair_tolerance, so that no path between the
# levels moves by more, and while the worst setup and hold stay where the budget stage left them.
set pair_tolerance 1.0
set before_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set before_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_floor [expr {$before_setup - 0.05}]
set hold_floor [expr {$before_hold - 0.05}]
report_pins before
set start_balance [balance]

# each buffer's move of the balance alone
set moves {}
foreach name [concat $trunk_side $register_side] {
  set master [slvt_of $name]
  if {$master eq ""} continue
  set cell [[[$block findInst $name] getMaster] getName]
  set before [balance]
  swap $name $master
  dict set moves $name [list [expr {[balance] - $before}] $cell $master]
  swap $name $cell
}

set swapped [dict create]
while {1} {
  set best {}
  set best_miss 1e9
  foreach trunk $trunk_side {
    if {![dict exists $moves $trunk] || [dict exists $swapped $trunk]} continue
    foreach register $register_side {
      if {![dict exists $moves $register] || [dict exists $swapped $register]} continue
      set miss [expr {abs([lindex [dict get $moves $trunk] 0] + [lindex [dict get $moves $register] 0])}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best [list $trunk $register]
      }
    }
  }
  if {$best eq "" || $best_miss > $pair_tolerance} break
  lassign $best trunk register
  set before [balance]
  foreach name $best {
    swap $name [lindex [dict get $moves $name] 2]
  }
  set moved [expr {[balance] - $before}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {abs($moved) > $pair_tolerance || $setup < $setup_floor || $hold < $hold_floor} {
    foreach name $best {
      swap $name [lindex [dict get $moves $name] 1]
    }
    puts [format "trunk: %s and %s keep their cells: balance moved %.1f ps, setup %.1f, hold %.1f ps" \
      $trunk $register $moved $setup $hold]
    break
  }
  foreach name $best {
    dict set swapped $name [lindex [dict get $moves $name] 1]
  }
  puts [format "trunk: %s and %s take their SLVT cells, latest slice pin %.1f ps, balance moved %.1f ps" \
    $trunk $register [latest_pin] $moved]
}
report_pins after

set channel [open $report_dir/trunk_cells.txt w]
puts $channel "# instance cell_before cell_after"
dict for {name cell} $swapped {
  puts $channel [list $name $cell [[[$block findInst $name] getMaster] getName]]
}
close $channel
set after_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set after_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "trunk: %d buffers swapped, balance moved %.1f ps in all; setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps over SS and FF" \
  [dict size $swapped] [expr {[balance] - $start_balance}] $before_setup $after_setup $before_hold $after_hold]

write_stage $::env(OUT)
write_def $::env(DEF)
