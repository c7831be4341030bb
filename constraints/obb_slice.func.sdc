create_clock -name core_clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/obb_slice.ports.sdc

# The chains carry no data while scan_en is low, so the scan ports have no functional path.
set_false_path -from [get_ports {scan_in[*]}]
# The chain outputs are sampled only in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
