# usage: LEVEL=obb_slice IN=6_final.odb SPEF=6_final.spef router -exit scripts/clock_figures.tcl
#        LEVEL=obb_top NETLIST=top.v SPEF=top.spef SLICE_NETLIST=slice.v SLICE_SPEF=slice.spef router -exit ...
set level $::env(LEVEL)
if {$level eq "obb_slice"} {
  set macro_masters {fakeram_256x128}
  source flow/obb_slice/settings.tcl
} else {
  set macro_masters {fakeram_256x128 fakeram7_2048x39}
  source flow/obb_top/settings.tcl
}
source flow/common.tcl
set ::clock_tree_built 1

# the slice alone, or the top with the four slices' own netlist and parasitics
if {$level eq "obb_slice"} {
  load_design obb_slice $::env(IN) constraints/obb_slice.func.sdc
  read_spef $::env(SPEF)

  # the slice's share of the core clock insertion
  set insertion_limit 360
} else {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(NETLIST)
  link_design -hier obb_top
  read_sdc constraints/obb_top.func.sdc
  read_spef $::env(SPEF)
  foreach slice {u_slice_sw u_slice_se u_slice_nw u_slice_ne} {
    read_spef -path $slice $::env(SLICE_SPEF)
  }

  # Every register counts against the core clock's limit, the AXI registers too, whose own limit
  # through the divider is 765 ps.
  set insertion_limit 650
}
set skew_limit 120
source scripts/clock_insertion.tcl
