set macro_masters {fakeram7_2048x39}
source flow/common.tcl
source flow/obb_top/settings.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
load_design obb_top $::env(IN) $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement orders the scan chains
global_placement -skip_io -density $place_density
source flow/obb_top/scan_stitch.tcl

# The constraints are read again on the stitched netlist: timing held over from before the stitch
# gave the later steps slacks that a fresh session does not see.
read_sdc $::env(SDC)

# Every input that switches gets a buffer at its pin, so the quote inputs and the AXI reset no longer
# drive the first hash round and the reset synchronizers straight from the port.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R

# An output may be driven by a buffer, an inverter or a register, never by other logic.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$net isSpecial] || [$port getIoType] ne "OUTPUT" || [$net getName] eq "axi_clk_out"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer -net_name port
    puts "place: buffer added at port [$port getName]"
  }
}

# timing-driven placement and repair
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# The scan enable is held by case analysis in the functional constraints, and its net would be left
# to the last repair's estimate. Released here, it gets a buffer tree for its load like any other net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Legalization moves some repeaters of the long spine nets apart, and a second repair clears the
# slews that this leaves.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# setup repair on the placed wires, before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

# timing at the slow corner with derates and uncertainty, ideal clocks
set report_dir $::env(REPORTS)
file mkdir $report_dir
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1 > $report_dir/place_wns.rpt
report_tns -digits 1 > $report_dir/place_tns.rpt
report_worst_slack -min -digits 1 > $report_dir/place_hold.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area

write_stage $::env(OUT)
write_def $::env(DEF)
