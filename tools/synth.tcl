# usage: gatesyn tools/synth.tcl LEVEL OUT_DIR [THREADS]
lassign $argv level out_dir threads
if {$threads eq ""} {
  set threads 8
}
file mkdir $out_dir
set_thread_count $threads

# slow corner libraries, every Vt, macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
if {$level eq "obb_top"} {
  read_liberty $env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib
}

# cells the layout can't use or scan can't replace; DFFASRHQN stays for the reset synchronizers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICG*}
unset_dont_use {ICGx2_ASAP7_75t_R}

# registers stay as written, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_files [glob rtl/*.sv]
if {$level eq "obb_top"} {
  # the slice is a hardened block
  read_rtl -top obb_top -blackbox obb_slice {*}$rtl_files
} else {
  read_rtl -top obb_slice {*}$rtl_files
}
link_design $level

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

set_clock_gating -cells ICGx2_ASAP7_75t_R
synthesize

report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/$level.v

# cell count by Vt; SLVT is held to 32% of the cells for leakage
set counts [dict create L 0 R 0 SL 0]
set channel [open $out_dir/cells.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count vt]} {
    dict incr counts $vt $count
  }
}
close $channel
set cells 0
foreach count [dict values $counts] {
  incr cells $count
}
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
puts "cells $cells"
puts [format "slvt %.1f%% (LVT %d, RVT %d, SLVT %d)" $slvt [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$slvt > 32.0} {
  error "SLVT cells are [format %.1f $slvt]% of $cells, over 32%"
}
