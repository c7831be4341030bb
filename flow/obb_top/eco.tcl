set macro_masters {fakeram7_2048x39}
source flow/obb_top/settings.tcl

# setup at SS, hold at SS and FF, on the extracted layout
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
set ::ports::label eco
load_design_with_ports obb_top $::env(IN) $::env(SDC)
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
# the layout tool's own settings for the repairs below (its price of speed)
source $::env(REPAIR_SETTINGS)
set report_dir $::env(REPORTS)
file mkdir $report_dir

# The directory SRAMs' clock path read 24 ps later in the sign-off than here (r53), and their
# registers took that much more setup uncertainty in this ECO, their clock pins 10 ps. Both came
# from the vias: once the extraction took the kit's via resistance, r60's layout read the SRAM
# clock pins exactly as the sign-off does (686.2 ps late at SS at u_lookup1.u_way1.u_ram/clk), and
# the extra uncertainties were taken out.

# The layout tool's own extraction read the clock trunk up to 75 ps earlier than the sign-off's
# did, so the ECO times on the extraction that the sign-off makes of the written DEF.
proc extract {name} {
  set def $::report_dir/$name.def
  set spef $::report_dir/$name.spef
  write_def $def
  exec env DEF=$def SPEF=$spef MACRO_LEFS=$::env(SLICE_LEF):$::platform/lef/fakeram7_2048x39.lef \
    {*}$::env(EXTRACT) flow/extract.tcl >& $::report_dir/$name.extract.log
  file delete $def
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  align_port_references
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: %s setup %.1f ps at SS, TNS %.1f ps, hold %.1f ps over SS and FF" $name $setup \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
  return [list $setup $hold]
}

lassign [extract eco_before] setup_slack hold_slack
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/eco_before_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/eco_before_hold.rpt

# A layout that meets both goes through unchanged, so the router is not run again for nothing. Each
# round repairs on the extracted wires and routes the changed nets again. A round can also lose a
# little, so every round is written and the best one, by the worse of setup and hold, is kept.
set round 0
set best_round 0
set best_slack -1e9
# Setup is repaired to 5 ps. Before the extraction took the kit's via resistance and the port
# delays were aligned with the sign-off's references, the sign-off read the quote inputs 5 to 13 ps
# worse than this ECO (r53, r58, r60); the margin stays for what is left between the two. A larger
# hold target would pad those same inputs, which have little setup to spare.
set setup_target 5.0
set hold_target 3.0

# The clock tree stage balances the two levels on estimated wires, and on the extracted layout the
# slices' registers and the top's came out up to 96 ps apart. The balance is redone here with
# buffers at the root of whichever side is early, in the first round, before any repair.
source flow/obb_top/clock.tcl

# Hold buffers put in at the clock tree and routing stages sit at some registers' D pins, where
# they delay the long paths from the quote inputs as well as the short path they were put in
# for (r58's first layout: hold38833, 21.6 ps at SS, in front of u_ingress.head_data1[260], whose
# quote input path then missed setup by 6.7 ps and repair could not recover it). A hold buffer on
# a path that misses setup is taken out when every path through it keeps more hold at FF than the
# buffer can give; the hold repair that follows puts any delay still needed where setup allows.
proc release_hold_buffers {setup_below hold_above} {
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_below] {
    if {[get_property [get_property $path_end endpoint] direction] ne "input"} continue
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [$pin instance]]
      if {![string match hold* $name] || [dict exists $names $name]} continue
      set hold [get_property $pin slack_min]
      if {$hold > $hold_above} {
        dict set names $name $hold
      }
    }
  }
  dict for {name hold} $names {
    puts [format "eco: hold buffer %s on a setup path released, %.1f ps of hold through it" $name $hold]
  }
  if {[dict size $names] > 0} {
    remove_buffers [get_cells [dict keys $names]]
  }
  return [dict size $names]
}

# The registers that take the quote inputs have their clock 88 ps before the port reference at SS
# (r58). In the first round, each register at the end of a quote input path with less than 20 ps
# of setup here, whose own outputs keep at least 40 ps of setup and whose own input keeps at least
# 25 ps of hold, takes its clock through one more buffer, shared by the registers of one clock net
# (r60: 111 registers, 43 buffers; the sign-off's worst quote input went from -12.5 to -8.8 ps).
# Without the hold bound the short paths into the same registers lost 17.8 ps of hold that the
# repair could not return; a second pick in the second round, and 30 ps on the outputs, lost
# 7 ps in the first round and 6 more in the second (r62).
# A hold buffer left on a path short of setup, with too little hold through it to be released,
# delays that path as well as the short one it was put in for. Where the short path enters the
# shared logic through a pin with setup to spare, the buffer moves in front of that pin alone, the
# latest such pin of the short path, and the hold repair that follows adds what is still missing
# (r62: hold24334, 49.6 ps at SS between a full adder's sum and the D-pin logic of
# u_ingress.tail_data1[217], which missed setup by 7.5 ps; its short path from qin1_data[11]
# enters at _067866_/A2, which keeps 64.7 ps of setup).
proc move_hold_buffers {setup_below setup_keep} {
  set moves [dict create]
  set branches [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_below] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [$pin instance]]
      if {![string match hold* $name] || [dict exists $moves $name]} continue
      set input [lindex [get_pins -of_objects [$pin instance] -filter "direction == input"] 0]
      set short [lindex [find_timing_paths -path_delay min -through $input] 0]
      if {$short eq ""} continue
      set branch {}
      foreach step [get_property $short points] {
        set candidate [get_property $step pin]
        if {[get_full_name $candidate] eq [get_full_name $input]} break
        if {[$candidate is_top_level_port] || [get_property $candidate direction] ne "input"} continue
        set slack [get_property $candidate slack_max]
        if {[string is double -strict $slack] && $slack >= $setup_keep} {
          set branch $candidate
        }
      }
      if {$branch eq "" || [dict exists $branches [get_full_name $branch]]} continue
      dict set branches [get_full_name $branch] 1
      dict set moves $name [list [sta::sta_to_db_inst [$branch instance]] \
        [get_property $branch lib_pin_name] [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]
    }
  }
  set count 0
  dict for {name move} $moves {
    lassign $move inst pin_name master
    remove_buffers [get_cells $name]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] hold_moved_${::round}_$count]
    set output [odb::dbNet_create $::block hold_moved_${::round}_${count}_net]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: hold buffer $name moved in front of [$inst getName]/$pin_name"
    incr count
  }
  return $count
}

# The quote inputs' port buffers drive the wires from the pins into the ingress logic, and the
# repairs of the earlier stages had left most of them at BUFx2 and BUFx3 (r62: 193 of 418 at
# BUFx2_ASAP7_75t_R), which took up to 70 ps on the extracted wires. In the first round, each one
# whose output keeps less than 20 ps of setup takes a BUFx6f (on r62's first ECO round, all 418 at
# BUFx6f took the worst quote input from -18.0 to -9.5 ps, at BUFx12f to -8.4 ps); the repairs
# that follow may size it again.
proc upsize_quote_buffers {setup_below master} {
  set count 0
  foreach port [get_ports {qin0_valid qin0_data[*] qin1_valid qin1_data[*]}] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      set inst [$pin instance]
      set cell [get_property [get_property $inst liberty_cell] name]
      if {![string match BUF* $cell] || $cell eq $master} continue
      set slack [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
      if {![string is double -strict $slack] || $slack >= $setup_below} continue
      replace_cell $inst $master
      incr count
    }
  }
  if {$count == 0} {
    puts "eco: no quote input buffer resized"
  } else {
    puts "eco: $count quote input buffers resized to $master"
  }
}
# The ingress registers that take the quote inputs came from synthesis at RVT, the flops' first
# threshold, and an RVT scan flop needs 37 ps of setup at SS where its SLVT twin of the same drive
# needs 21 (r63: u_ingress.tail_data1[220], SDFHx1_ASAP7_75t_R, -2.0 ps; as SDFHx1_ASAP7_75t_SL
# +13.0 ps, its hold at FF 17.5 ps before and 16.7 ps after). After the setup repair and again
# after the hold repair, each register at the end of a quote input path with less than
# setup_below of setup takes the SLVT cell of its drive; a hold repair follows the second time, for
# the paths that the faster clock-to-output shortens. Taken before the later clocks were picked, the
# swap left 106 of the registers on their own clock instead of 198 and the first round at -15.2 ps
# (r63), so it comes after them.
proc faster_quote_registers {setup_below} {
  set quote_ports [get_ports {qin0_valid qin0_data[*] qin1_valid qin1_data[*]}]
  set count 0
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay max -from $quote_ports -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $setup_below] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin direction] ne "input"} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set cell [get_property [get_property $inst liberty_cell] name]
    if {![regexp {^(SDFH[^_]*)_ASAP7_75t_[RL]$} $cell -> base]} continue
    set master ${base}_ASAP7_75t_SL
    if {[$::db findMaster $master] eq "NULL"} {
      error "eco: no cell $master for $name"
    }
    replace_cell $inst $master
    incr count
  }
  puts "eco: $count registers behind quote inputs take their SLVT cell"
  return $count
}
proc later_quote_registers {setup_below launch_keep hold_keep spread_keep master prefix} {
  set moved [dict create]
  set quote_ports [get_ports {qin0_valid qin0_data[*] qin1_valid qin1_data[*]}]
  set by_net [dict create]
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay max -from $quote_ports -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $setup_below] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin direction] ne "input"} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set launch 1e9
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $out slack_max]
      if {[string is double -strict $slack]} {
        set launch [expr {min($launch, $slack)}]
      }
    }
    if {$launch < $launch_keep} continue
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold < $hold_keep} continue
    set clock_iterm [[sta::sta_to_db_inst $inst] findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    dict lappend by_net [[$clock_iterm getNet] getName] $clock_iterm
  }
  set count 0
  set registers 0
  dict for {net_name iterms} $by_net {
    set net [$::block findNet $net_name]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set x [expr {$x / [llength $iterms] / $::dbu}]
    set y [expr {$y / [llength $iterms] / $::dbu}]
    delay_loads $net $iterms $master $prefix$count $x $y
    dict set moved $prefix$count [list $net $iterms]
    incr count
    incr registers [llength $iterms]
  }
  # The sign-off holds the registers on port paths to 5% of the period (40 ps) of the mean clock
  # arrival at every corner (r62: one register of the ingress buffer 42.2 ps above it at SS after
  # this step). A moved register that comes out more than spread_keep above the mean at SS or FF,
  # as this session reads it before the new clock wires are extracted, goes back to its former
  # clock net, and a buffer left without loads is taken out. The extracted wires put a register
  # up to 5.5 ps above this session's reading (r63: 34 ps here, 39.5 ps extracted at
  # u_ingress.head_data0[154]), so the ECO keeps 31 ps, and the latest register then read 37.3 ps.
  set latencies [::clock_arrival::sinks core_clk]
  set above [dict create]
  foreach corner {ss ff} {
    set times [dict get $latencies $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    dict for {pin time} $times {
      set name [get_full_name $pin]
      set over [expr {$time - $mean}]
      if {![dict exists $above $name] || $over > [dict get $above $name]} {
        dict set above $name $over
      }
    }
  }
  set undone 0
  dict for {buffer move} $moved {
    lassign $move net iterms
    foreach iterm $iterms {
      set name [string map {\\ {}} [[$iterm getInst] getName]]/CLK
      if {![dict exists $above $name]} {
        error "eco: no clock arrival at $name"
      }
      if {[dict get $above $name] > $spread_keep} {
        $iterm disconnect
        $iterm connect $net
        incr undone
      }
    }
    set inst [$::block findInst $buffer]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr count -1
    }
  }
  puts "eco: $registers registers behind quote inputs, [expr {$registers - $undone}] of them take their clock through $count more buffers; $undone stay, as they would come more than $spread_keep ps above the mean"
}
# The setup repair can take out an input's port buffer and hang logic on the port's own net (r69:
# qin0_data[0] and qin0_data[3] each drove an ingress gate straight from the pin, which the
# sign-off fails). Each input whose net has a load other than a buffer gets a new port buffer,
# which takes every load of the net, after each round's repairs.
proc unbuffered_inputs {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

proc restore_port_buffers {master} {
  set ports [unbuffered_inputs]
  foreach bterm $ports {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $master -buffer_name port_buffer -net_name port
    puts "eco: port buffer added at [$bterm getName]"
  }
  return [llength $ports]
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set difference [balance_difference]
puts [format "eco: slices and registers %.1f ps apart" $difference]
set balance_tolerance 15.0

set unbuffered [llength [unbuffered_inputs]]
puts "eco: $unbuffered inputs without their port buffer"

while {$setup_slack < $setup_target || $hold_slack < $hold_target || \
    ($round == 0 && (abs($difference) > $balance_tolerance || $unbuffered > 0))} {
  if {$round == 4} {
    puts [format "eco: still missing after %d rounds" $round]
    break
  }
  incr round
  global_route -start_incremental
  set step 0
  while {$round == 1 && abs($difference) > $balance_tolerance && $step < 8} {
    if {$difference < 0} {
      delay_loads $clock_net [list [[$block findInst clock_trunk_0] findITerm A]] BUFx12_ASAP7_75t_L \
        clock_trunk_delay_eco_$step $port_x 8.0
    } else {
      set loads [lmap iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clock_trunk_0"} continue
        set iterm
      }]
      delay_loads $clock_net $loads BUFx12_ASAP7_75t_L clock_register_delay_eco_$step $port_x 4.0
    }
    incr step
    set difference [balance_difference]
    puts [format "eco: %d buffers at the root, slices and registers %.1f ps apart" $step $difference]
  }
  if {$round == 1} {
    upsize_quote_buffers 20.0 BUFx6f_ASAP7_75t_SL
    later_quote_registers 20.0 40.0 25.0 31.0 BUFx4_ASAP7_75t_L quote_register_delay_
  }
  puts "eco: [release_hold_buffers $setup_target 20.0] hold buffers released"
  puts "eco: [move_hold_buffers $setup_target 40.0] hold buffers moved off setup paths"
  repair_design -slew_margin 10 -cap_margin 10
  # The scan enable's tree was last repaired on the placement's estimate, under the case analysis
  # of the functional mode; on the extracted wires its ends reached 0.354 ns at the merge register
  # (r55), so it is repaired here with the case analysis lifted, as at placement.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 10
  # The hold repair is told to keep 10 ps of setup where it pads, as the setup repair aims. Without
  # that, c0969aa's kept round had hold buffers of 34 to 40 ps at SS (hold47491, hold44282,
  # hold50046) at the D pins of three of its five worst quote input registers (r63). With it such
  # buffers still came (hold49656, 42 ps, in front of u_ingress.tail_data1[220]), and the SLVT
  # cells taken after the hold repair answer those.
  faster_quote_registers 10.0
  repair_timing -hold -setup_margin 10 -hold_margin 5
  if {[faster_quote_registers 10.0] > 0} {
    repair_timing -hold -setup_margin 10 -hold_margin 5
  }
  restore_port_buffers BUFx6f_ASAP7_75t_SL
  detailed_placement
  check_placement
  global_route -end_incremental

  # A patch that the router cannot close in 30 minutes stops the stage.
  detailed_route -output_drc $report_dir/eco_drc_$round.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_routing_layer -droute_time_limit 1800 -verbose 1
  set violations 0
  set channel [open $report_dir/eco_drc_$round.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*violation type} $line]} {
      incr violations
    }
  }
  close $channel
  puts "eco: round $round, $violations violations after detailed routing"

  # the database and its DEF before extraction, which drops the router's patches
  write_stage $::env(OUT).round_$round
  write_def $::env(DEF).round_$round
  set last_setup $setup_slack
  set last_hold $hold_slack
  lassign [extract eco_round_$round] setup_slack hold_slack
  report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/eco_setup_$round.rpt
  report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/eco_hold_$round.rpt
  if {min($setup_slack, $hold_slack) - 1000 * $violations > $best_slack} {
    set best_round $round
    set best_slack [expr {min($setup_slack, $hold_slack)}]
  }
  if {$setup_slack < $last_setup + 1.0 && $hold_slack < $last_hold + 1.0} {
    puts "eco: round $round gained nothing"
    break
  }
}

if {$round == 0} {
  puts "eco: nothing misses"
  write_stage $::env(OUT)
  write_def $::env(DEF)
} else {
  puts [format "eco: round %d is kept, %.1f ps on the worse of setup and hold" $best_round $best_slack]
  file copy -force $::env(OUT).round_$best_round $::env(OUT)
  file copy -force $::env(DEF).round_$best_round $::env(DEF)
  file copy -force $report_dir/eco_setup_$best_round.rpt $report_dir/eco_setup.rpt
  file copy -force $report_dir/eco_hold_$best_round.rpt $report_dir/eco_hold.rpt
}
for {set index 1} {$index <= $round} {incr index} {
  file delete $::env(OUT).round_$index $::env(DEF).round_$index
}
