set macro_masters {fakeram7_2048x39}
source flow/obb_top/settings.tcl

# Setup is repaired at SS and hold at SS and FF in one session. The shared setup reads each library
# once, so its reads are split here into one for each corner.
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

load_design obb_top $::env(IN) $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The platform's clock wire value averages all layers, while the tree's long wires sit on M5.
set_wire_rc -clock -layer M5
source flow/obb_top/clock.tcl

# The tree builder puts blocks and SRAMs on a macro tree of their own, apart from the registers
# around them. The slices get the trunk below, and the SRAMs hang on the register tree.
set slices {}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$master getName] eq "obb_slice"} {
    dict set slices [$inst getName] $pin
  } else {
    lappend sram_clock_pins $pin
  }
  $pin disconnect
}
if {[dict size $slices] != 4 || [llength $sram_clock_pins] != 4} {
  error "cts: [dict size $slices] slice and [llength $sram_clock_pins] SRAM clock pins, not 4 and 4"
}

# register tree of LVT buffers, gated branches balanced by the builder
set tree_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $tree_buffers -max_skew 25 \
  -sink_clustering_size 24 -sink_clustering_max_diameter 50

set clock_net [[$block findBTerm clk] getNet]

# Trunk from the clk pin up the middle of the spine to a branch point halfway between the south and
# north slice clock pins, with one leaf buffer near each slice pin.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set slice_pins {}
dict for {name pin} $slices {
  lassign [$pin getAvgXY] found x y
  dict set slice_pins $name [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set south_y [tcl::mathfunc::min {*}[lmap {name place} $slice_pins {lindex $place 1}]]
set north_y [tcl::mathfunc::max {*}[lmap {name place} $slice_pins {lindex $place 1}]]
set branch_y [expr {($south_y + $north_y) / 2}]
set spine_x $port_x

# Repeaters stand at most trunk_step apart up the trunk and along each branch. The trunk keeps the
# minimum width, since the sign-off extraction reads every wire at its layer's own width whatever
# rule routed it; a wide rule gave 0.84 kohm on a branch in the flow's extraction and 2.9 kohm in
# the sign-off's.
set trunk_step 130.0
set trunk [clock_buffer BUFx24_ASAP7_75t_L clock_trunk_0 $clock_net $spine_x 6.0]
set stages [expr {int(ceil(($branch_y - 6.0) / $trunk_step))}]
for {set stage 1} {$stage < $stages} {incr stage} {
  set trunk [clock_buffer BUFx24_ASAP7_75t_L clock_trunk_$stage $trunk $spine_x \
    [expr {6.0 + $stage * ($branch_y - 6.0) / $stages}]]
}
set branch_stages [expr {int(ceil(($north_y - $branch_y) / $trunk_step))}]
set branches {}
foreach {side end_y} [list north $north_y south $south_y] {
  set branch [clock_buffer BUFx24_ASAP7_75t_L clock_branch_$side $trunk $spine_x $branch_y]
  for {set stage 1} {$stage < $branch_stages} {incr stage} {
    set branch [clock_buffer BUFx24_ASAP7_75t_L clock_branch_${side}_$stage $branch $spine_x \
      [expr {$branch_y + $stage * ($end_y - $branch_y) / $branch_stages}]]
  }
  dict set branches $side $branch
}
puts [format "cts: trunk up x = %.1f um in %d stages, branch at y = %.1f um, %d stages to each pair of slices" \
  $spine_x $stages $branch_y $branch_stages]

# A leaf buffer stands beside its slice pin, or past the directory column where that lies between.
proc leaf_place {x y} {
  set step [expr {$x < $::spine_x ? 1.0 : -1.0}]
  set x [expr {$x + 2 * $step}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] / double($::dbu) - 1.5}]
    set x_high [expr {[$box xMax] / double($::dbu) + 1.5}]
    set y_low [expr {[$box yMin] / double($::dbu)}]
    set y_high [expr {[$box yMax] / double($::dbu)}]
    if {$y < $y_low || $y > $y_high || $x < $x_low || $x > $x_high} continue
    set x [expr {$step > 0 ? $x_high : $x_low - 1.5}]
  }
  return $x
}
dict for {name place} $slice_pins {
  lassign $place x y
  set branch [dict get $branches [expr {$y > $branch_y ? "north" : "south"}]]
  set leaf [clock_buffer BUFx24_ASAP7_75t_L clock_$name $branch [leaf_place $x $y] $y]
  [dict get $slices $name] connect $leaf
}

# Each SRAM gets a leaf buffer of its own, a twin of the nearest register leaf buffer on the same
# parent net, so its clock arrives with the registers' and their leaf nets keep their load.
# Only a leaf behind no clock gate will do: an SRAM on a gated branch would miss its clock
# whenever that gate is off.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaf_buffers {}
foreach iterm [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_property $iterm instance]]
  if {[[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && ![behind_gate $net]} {
    dict set leaf_buffers [$driver getInst] 1
  }
}
set index 0
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e12
  foreach buffer [dict keys $leaf_buffers] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
    }
  }
  lassign [$best getLocation] x y
  set net [clock_buffer [[$best getMaster] getName] sram_clock_$index [[$best findITerm A] getNet] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $pin connect $net
  incr index
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins on leaf buffers of their own"
detailed_placement

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The middle of the slices' register arrivals (pin plus the view's insertion) is balanced against the
# mean of the top's core_clk registers, one LVT buffer at a time on whichever side is early. A buffer
# is worth 20 to 30 ps at SS, so the balance stops within half of that.
set tolerance 15.0
set delays 0

# minimum-width M7 wire of the trunk, in kohm and fF per um, with its coupling
set trunk_resistance 0.0125
set trunk_capacitance 0.18
while 1 {
  # the trunk is estimated as M7, the registers' tree as M5
  set_wire_rc -clock -resistance $trunk_resistance -capacitance $trunk_capacitance
  estimate_parasitics -placement
  set slice_middle [expr {([tcl::mathfunc::min {*}[lmap name [dict keys $slices] {slice_arrival $name min}]] + \
    [tcl::mathfunc::max {*}[lmap name [dict keys $slices] {slice_arrival $name max}]]) / 2}]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set arrivals [core_register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set difference [expr {$slice_middle - $mean}]
  puts [format "cts: slice registers %.1f ps in the middle, top registers %.1f ps on average" $slice_middle $mean]
  if {abs($difference) <= $tolerance} break
  # a miss is reported and the flow goes on
  if {$delays >= 16} {
    puts [format "cts: slices and registers still %.1f ps apart after %d delay buffers" $difference $delays]
    break
  }
  if {$difference < 0} {
    delay_loads $clock_net [list [[$block findInst clock_trunk_0] findITerm A]] BUFx12_ASAP7_75t_L \
      clock_trunk_delay_$delays $spine_x 8.0
  } else {
    set loads [lmap iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_trunk_0"} continue
      set iterm
    }]
    delay_loads $clock_net $loads BUFx12_ASAP7_75t_L clock_register_delay_$delays $spine_x 4.0
  }
  incr delays
}
puts [format "cts: %d delay buffers, slices and registers %.1f ps apart" $delays $difference]

# The AXI master runs on axi_clk_out, and the AXI ports are timed from that pin. The port leaves the
# divider's gate ahead of the axi_clk tree, so buffers before the port bring it to the mean arrival
# at the AXI registers, which then share one edge with the master.
set forward_port [$block findBTerm axi_clk_out]
set forward_box [$forward_port getBBox]
set forward_x [expr {([$forward_box xMin] + [$forward_box xMax]) / 2.0 / $dbu}]
set forwards 0
while 1 {
  estimate_parasitics -placement
  set axi_arrivals [lmap pin [all_registers -clock_pins -clock axi_clk] {get_property $pin arrival_max_rise}]
  set axi_mean [expr {[tcl::mathop::+ {*}$axi_arrivals] / [llength $axi_arrivals]}]
  set forward_difference [expr {$axi_mean - [get_property [get_ports axi_clk_out] arrival_max_rise]}]
  if {$forward_difference <= $tolerance} break
  if {$forwards >= 8} {
    puts [format "cts: axi_clk_out still %.1f ps ahead of its registers after %d buffers" $forward_difference $forwards]
    break
  }
  set output [clock_buffer BUFx12_ASAP7_75t_L clock_forward_$forwards [$forward_port getNet] $forward_x 3.0]
  $forward_port disconnect
  $forward_port connect $output
  incr forwards
}
# the port's own net keeps the port's name, so the netlist and the parasitics name it alike
set forward_net [$forward_port getNet]
if {[$forward_net getName] ne "axi_clk_out"} {
  set root_net [$block findNet axi_clk_out]
  if {$root_net ne "NULL"} {
    $root_net rename axi_clk_root
  }
  $forward_net rename axi_clk_out
}
puts [format "cts: %d buffers before axi_clk_out, %.1f ps from the mean of its registers" $forwards $forward_difference]
detailed_placement

# insertion and skew across both levels at SS
estimate_parasitics -placement
set report_dir $::env(REPORTS)
file mkdir $report_dir
report_clock_insertion $report_dir/cts_insertion.rpt
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt

# The SRAM inputs need 50 ps of hold at every corner, and routing takes some of the margin back.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/cts_hold.rpt
report_design_area

write_stage $::env(OUT)
write_def $::env(DEF)
