create_clock -name core_clk -period 800 [get_ports clk]
# axi_clk leaves the divider's clock gate on every second core edge, high for one core half period
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_reset.u_divider.u_icg/GCLK]
create_generated_clock -name axi_clk_out -source [get_pins u_clock_reset.u_divider.u_icg/GCLK] -divide_by 1 [get_ports axi_clk_out]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the SRAM macro has a typical view only, so it takes 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# functional mode holds scan and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk_out]

# quotes in, ready out
set quote_inputs [get_ports {qin0_valid qin0_data[*] qin1_valid qin1_data[*]}]
set_input_delay {*}$core -max 320 $quote_inputs
set_input_delay {*}$core -min 0 $quote_inputs
set_output_delay {*}$core -max 360 [get_ports {qin0_ready qin1_ready}]
set_output_delay {*}$core -min 0 [get_ports {qin0_ready qin1_ready}]

# top-of-book records
set record_outputs [get_ports {tob0_valid tob0_data[*] tob1_valid tob1_data[*]}]
set_output_delay {*}$core -max 400 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs

# AXI4-Lite, timed against the forwarded clock that the master runs on
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 720 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 720 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Both resets assert asynchronously and are released through the synchronizers, so only a bound on
# their spread across the die is needed.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# Asynchronous assertion has no hold requirement against the clock.
set_false_path -hold -from [get_ports {rst_n aresetn}]

# scan chains, idle in this mode, with the quote and record budgets
set_input_delay {*}$core -max 320 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# The chains shift only with scan_en high, which the shift mode times at 5 ns. Here scan_en is held
# low, so scan_in reaches only deselected scan inputs and scan_out repeats a register that nothing
# outside samples in this mode; their hold checks stay.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
