# usage: IN=6_final.odb SDC=obb_slice.func.sdc SPEF=6_final.spef router -exit scripts/clock_figures.tcl
set macro_masters {fakeram_256x128}
source flow/obb_slice/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
load_design obb_slice $::env(IN) $::env(SDC)
read_spef $::env(SPEF)

# the slice's share of the core clock insertion, and the skew across both levels
set insertion_limit 330
set skew_limit 120
source scripts/clock_insertion.tcl
