create_clock -name core_clk -period 5000 [get_ports clk]
# In shift the divider's gate is held open by its test enable, so axi_clk follows every core edge.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_pins u_clock_reset.u_divider.u_icg/GCLK]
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

# shift mode: scan enabled, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk_out]

# every data port has the shift budget
set core_inputs [get_ports {qin0_valid qin0_data[*] qin1_valid qin1_data[*] scan_in[*]}]
set core_outputs [get_ports {qin0_ready qin1_ready tob0_valid tob0_data[*] tob1_valid tob1_data[*] scan_out[*]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 2000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# With test_mode high the resets reach the registers past the synchronizers; they are still
# asserted asynchronously, so only their spread across the die is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# Asynchronous assertion has no hold requirement against the clock.
set_false_path -hold -from [get_ports {rst_n aresetn}]

# With test_mode high the core reset reaches qin*_ready through the synchronizer's bypass. The
# tester holds rst_n still while it shifts and does not observe the ready ports, and their 2 ns
# shift budget leaves no room for the reset's bound, so that path is not timed for setup here.
set_false_path -setup -from [get_ports rst_n] -to [get_ports {qin0_ready qin1_ready}]
