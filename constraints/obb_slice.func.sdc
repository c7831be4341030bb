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

# the SRAM macro has a typical view only, so it takes 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/obb_slice.ports.sdc

# scan chains, idle in this mode, with the lane budget
set_input_delay {*}$core -max 420 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The chains shift only with scan_en high, which the shift mode times at 5 ns. Here scan_en is held
# low, so scan_in reaches only deselected scan inputs and scan_out repeats a register that nothing
# outside samples in this mode; their hold checks stay.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
