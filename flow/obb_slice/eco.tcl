set macro_masters {fakeram_256x128}
source flow/obb_slice/settings.tcl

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

set ::clock_tree_built 1
load_design obb_slice $::env(IN) $::env(SDC)
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $::env(THREADS)
set report_dir $::env(REPORTS)
file mkdir $report_dir

# misses on the extracted routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/[file rootname [file tail $::env(OUT)]].spef
foreach corner {ss ff} {
  read_spef -corner $corner $report_dir/[file rootname [file tail $::env(OUT)]].spef
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: before, setup %.1f, hold %.1f" $setup_slack $hold_slack]

# The stage stays in the flow when nothing misses, and then passes the routed layout on unchanged.
if {$setup_slack < 0 || $hold_slack < 0} {
  set cells_before [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 5
  }
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0 -skip_buffer_removal
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -droute_time_limit 1200 -verbose 1
  set violations 0
  set channel [open $report_dir/eco_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*violation type} $line]} {
      incr violations
    }
  }
  close $channel
  puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added, $violations violations after routing"
} else {
  puts "eco: nothing to repair"
}

write_stage $::env(OUT)
write_def $::env(DEF)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/[file rootname [file tail $::env(OUT)]].spef
foreach corner {ss ff} {
  read_spef -corner $corner $report_dir/[file rootname [file tail $::env(OUT)]].spef
}
puts [format "eco: after, setup %.1f, hold %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 1
