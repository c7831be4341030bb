set macro_masters {fakeram_256x128}
source flow/obb_slice/settings.tcl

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

load_design obb_slice $::env(IN) $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The platform's clock wire value is an average over all layers; the tree is routed on M4 to M6
# and its long wires sit on M5.
set_wire_rc -clock -layer M5

# every clock gate must open in shift: its test enable comes from scan_en through buffers and
# pairs of inverters only
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    set net NULL
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $inversions % 2} {
    error "cts: clock gate [$inst getName] has its test enable off scan_en"
  }
}

# The tree builder gives macros a tree of their own, which clocks them apart from the registers
# that feed them. Their clock pins leave the clock net here and join the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

# tree of LVT buffers from the clk pin at the middle of the spine edge
set tree_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $tree_buffers -max_skew 25 \
  -sink_clustering_size 32 -sink_clustering_max_diameter 60

# Leaf buffers of the ungated tree that clock registers, found from the root through buffers only
set ungated [list [$block findNet clk]]
set leaf_buffers {}
for {set index 0} {$index < [llength $ungated]} {incr index} {
  set net [lindex $ungated $index]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend ungated [[$inst findITerm Y] getNet]
    } elseif {[string match SDF* $master] && [$net getFirstOutput] ne "NULL"} {
      dict set leaf_buffers [[$net getFirstOutput] getInst] 1
    }
  }
}
if {[dict size $leaf_buffers] == 0} {
  error "cts: no leaf of the ungated tree clocks a register"
}

# Each SRAM gets a leaf buffer of its own, hung one level above the nearest register leaf buffer,
# so its clock comes slightly ahead of the registers'. The read out of the SRAM is the tightest path
# of the slice and the SRAM inputs need 50 ps of hold, which both gain from the earlier clock.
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
  set twin [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  set parent [[$best findITerm A] getNet]
  set driver [$parent getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  [$twin findITerm A] connect $parent
  [$twin findITerm Y] connect $net
  $pin connect $net
  # beside the pin edge of the macro, which faces left in R0 and right in MY
  set outline [[$pin getInst] getBBox]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {[$outline xMin] - [[$twin getMaster] getWidth] - 2 * $dbu}]
  } else {
    set x [expr {[$outline xMax] + 2 * $dbu}]
  }
  $twin setLocation $x [expr {int($pin_y)}]
  $twin setPlacementStatus PLACED
  incr index
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins on leaf buffers of their own"
detailed_placement

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set report_dir $::env(REPORTS)
file mkdir $report_dir
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
set insertion_limit 360
set skew_limit 120
# a miss is reported and the flow goes on; a check that cannot run stops it
if {[catch {source scripts/clock_insertion.tcl} message]} {
  if {![string match "*over its limit" $message]} {
    error $message
  }
  puts "cts: $message"
}

# A port may meet a buffer, an inverter or a register, never other logic. scan_en is held constant in both
# modes and has its own tree.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net isSpecial] || [$net getName] in {clk scan_en}} continue
  set buffered 1
  foreach pin [$net getITerms] {
    if {![regexp {^(BUF|INV|SDF|DFF)} [[[$pin getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port
    puts "cts: buffer added at port [$port getName]"
  }
}

# The scan enable is constant under case analysis in both modes, so repair would pass over its
# tree; it is repaired with the case lifted, and the constraints are read again.
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(SDC)

# The SRAM inputs need 50 ps of hold at every corner, and routing takes some of the margin back.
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
