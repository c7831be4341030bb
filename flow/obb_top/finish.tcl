set macro_masters {fakeram7_2048x39}
source flow/obb_top/settings.tcl

# final timing at SS for setup and FF for hold, in one session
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
set ::ports::label final
load_design_with_ports obb_top $::env(IN) $::env(SDC)
set_wire_rc -clock -layer M5
source flow/obb_top/clock.tcl
set report_dir $::env(REPORTS)
file mkdir $report_dir
set block [ord::get_db_block]

# Fillers only: decap cells placed after routing can break spacing to the wires. The one-site
# filler is on the don't-use list with every other xp cell, and every gap needs it. Each threshold
# has its own, since a gap beside an LVT clock buffer takes an LVT filler.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
unset_dont_use $fillers
filler_placement $fillers
global_connect
check_placement

# every row filled end to end, under the slices and SRAMs aside
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set cell_sites 0
set macro_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_sites [expr {[$master getWidth] / $site_width}]
    continue
  }
  set outline [$inst getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$outline yMin] >= [$box yMax] || [$outline yMax] <= [$box yMin]} continue
    set left [expr {max([$outline xMin], [$box xMin])}]
    set right [expr {min([$outline xMax], [$box xMax])}]
    if {$right > $left} {
      incr macro_sites [expr {($right - $left) / $site_width}]
    }
  }
}
set empty_sites [expr {$row_sites - $cell_sites - $macro_sites}]
puts "final: $empty_sites empty sites in [llength [$block getRows]] rows"
if {$empty_sites > 0} {
  error "final: rows are not filled"
}

# The ASAP7 technology LEF carries no antenna rules, so this check can find nothing.
check_antennas

write_stage $::env(OUT)
write_def $::env(DEF)
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL] $::env(NETLIST)

# timing on the extracted layout
# as the sign-off extracts the written DEF
set spef $report_dir/6_final.spef
exec env DEF=$::env(DEF) SPEF=$spef MACRO_LEFS=$::env(SLICE_LEF):$platform/lef/fakeram7_2048x39.lef \
  {*}$::env(EXTRACT) flow/extract.tcl >& $report_dir/6_final.extract.log
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
# port budgets counted from the sign-off's reference at each corner, as in the ECO
align_port_references
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts [format "final: setup %.1f ps at SS, hold %.1f ps over SS and FF" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded -fields {slew cap} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded -fields {slew cap} -digits 1 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
report_clock_skew -digits 1 > $report_dir/final_skew.rpt
report_clock_insertion $report_dir/final_insertion.rpt
report_design_area
