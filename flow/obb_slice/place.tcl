set macro_masters {fakeram_256x128}
source flow/common.tcl
source flow/obb_slice/settings.tcl
load_design obb_slice $::env(IN) $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement orders the scan chains
global_placement -skip_io -density 0.65
source flow/obb_slice/scan_stitch.tcl

# timing-driven placement and repair
global_placement -timing_driven -routability_driven -density 0.65
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# setup repair on the placed wires, before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

# timing at the slow corner, ideal clocks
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area

write_stage $::env(OUT)
write_def $::env(DEF)
