set macro_masters {fakeram7_2048x39}
source flow/obb_top/settings.tcl

# setup at SS, hold at SS and FF, as in the clock tree stage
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
load_design obb_top $::env(IN) $::env(SDC)
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
set report_dir $::env(REPORTS)
file mkdir $report_dir

# global route, which fails on any overflow
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt -verbose

# repair on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/groute_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/groute_hold.rpt

# A layout that misses by more than the ECO stage usually wins back after extraction stops here,
# before detailed routing. Single paths of the directory address, behind a weak buffer on a long
# wire, can read about -100 ps here and are left to the ECO's sizing on extracted wires.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route: global route setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -150 || $hold_slack < -20} {
  error [format "route: timing at global route too far off (setup %.1f, hold %.1f)" $setup_slack $hold_slack]
}

# Detailed routing stops after 50 minutes rather than iterating on a layout that does not converge.
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -droute_time_limit 3000 -verbose 1
set violations 0
set channel [open $report_dir/route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*violation type} $line]} {
    incr violations
  }
}
close $channel
puts "route: $violations violations after detailed routing"

# the database and its DEF before extraction, which drops the router's patches
write_stage $::env(OUT)
write_def $::env(DEF)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $report_dir/[file rootname [file tail $::env(OUT)]].spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts [format "route: extracted setup %.1f ps at SS, hold %.1f ps over SS and FF" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/route_hold.rpt
