set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views

# one corner per session, so every arc of the model comes from that corner's tables
set corner_files [dict create ss SS tt TT ff FF]
if {![dict exists $corner_files $corner]} {
  error "views: no corner $corner"
}
set suffix [dict get $corner_files $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

read_db $::env(IN)

# a routed slice is modelled with its built tree and its extracted wires
set spef [file dirname $::env(IN)]/reports/[file rootname [file tail $::env(IN)]].spef
set routed [file exists $spef]
if {$routed} {
  set ::clock_tree_built 1
}

# The model would count the slow driving cell of every input into its arcs, so the constraints are
# read without set_driving_cell, with the port budgets taken in where the mode file sources them.
proc without_drivers {sdc_file} {
  set text {}
  set channel [open $sdc_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_driving_cell\y} $line]} continue
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
      append text [without_drivers $sourced]
      continue
    }
    append text $line "\n"
  }
  close $channel
  return $text
}
set view_sdc $views/obb_slice.$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel [without_drivers $::env(SDC)]
close $channel
read_sdc $view_sdc
source $platform/setRC.tcl
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# the abstract once, beside the slow view
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/obb_slice.lef
}
write_timing_model -library_name obb_slice_$corner -cell_name obb_slice $views/obb_slice_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
