set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# lane and control inputs
set lane_inputs [get_ports {rst_n in_valid in_clear in_marker in_row[*] in_data[*] out_hold clear}]
# max: the top's lane register or spine station launches about 60 ps after its clock and drives up to 150 um of repeated wire (about 300 ps at SS), rounded up to 450 ps, which leaves 326 ps from this pin to the input register
set_input_delay {*}$core -max 450 $lane_inputs
# min: the fastest top register sits beside the pin with about 20 ps of clock-to-output and wire
set_input_delay {*}$core -min 20 $lane_inputs

# credit, record and busy outputs
set lane_outputs [get_ports {in_credit[*] out_valid out_marker out_data[*] clear_busy}]
# max: the same 150 um of repeated wire plus the setup of the top's station or merge register, 450 ps, leaving 326 ps from the output register to this pin
set_output_delay {*}$core -max 450 $lane_outputs
# min: the top's receiving register needs no hold margin beyond the clock uncertainty
set_output_delay {*}$core -min 0 $lane_outputs
