# The top's final timing, as its final stage reads it, with a given set of slice views: the worst
# setup and hold overall and, at both corners, on the paths into and out of the slices. Run from
# the project root:
#   IN=top.odb SDC=constraints/obb_top.func.sdc SLICE_LEF=... VIEWS=folder of obb_slice_{ss,ff}.lib
#   SPEF=top.spef OUT=prefix of the path reports, in the layout tool.
set macro_masters {fakeram7_2048x39}
source flow/obb_top/settings.tcl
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
read_liberty -corner ss $::env(VIEWS)/obb_slice_ss.lib
read_liberty -corner ff $::env(VIEWS)/obb_slice_ff.lib
set ::clock_tree_built 1
source flow/obb_top/ports.tcl
set ::ports::label ports
load_design_with_ports obb_top $::env(IN) $::env(SDC)
set_wire_rc -clock -layer M5
source flow/obb_top/clock.tcl
foreach corner {ss ff} { read_spef -corner $corner $::env(SPEF) }
align_port_references
puts [format "ports: all setup %.1f hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set slice_in {}
set slice_out {}
foreach inst [get_cells u_slice_*] {
  foreach pin [get_pins -of_objects $inst] {
    set dir [get_property $pin direction]
    if {$dir eq "input"} { lappend slice_in $pin } elseif {$dir eq "output"} { lappend slice_out $pin }
  }
}
puts "ports: [llength $slice_in] slice inputs, [llength $slice_out] slice outputs"
set cases {}
foreach dir {to from} {
  foreach {check kind} {setup max hold min} {
    foreach corner {ss ff} {
      lappend cases ${check}_${dir}_slice_$corner $kind $corner $dir
    }
  }
}
foreach {label kind corner dir} $cases {
  set pins [expr {$dir eq "to" ? $slice_in : $slice_out}]
  set report $::env(OUT).$label.rpt
  report_checks -path_delay $kind -corner $corner -$dir $pins -digits 1 -format full_clock_expanded > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    error "ports: no slack in $report"
  }
  puts "ports: $label $slack ps"
}
