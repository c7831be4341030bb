set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# lane and control inputs
set lane_inputs [get_ports {rst_n in_valid in_clear in_marker in_row[*] in_data[*] out_hold clear}]
# max: the first flat timing found the top delivering every input at most 414 ps after the mean clock
# arrival (in_row); 420 ps keeps that and leaves 356 ps from this pin to the input register
set_input_delay {*}$core -max 420 $lane_inputs
# min: the top's station registers are balanced to the slices' mean arrival within 15 ps at SS, and
# the fast corner opens up to about 30 ps more between them; their clock-to-output and wire at FF are
# about 45 ps, so the top can deliver an input as early as the mean arrival itself
set_input_delay {*}$core -min 0 $lane_inputs

# credit, record and busy outputs
set lane_outputs [get_ports {in_credit[*] out_valid out_marker out_data[*] clear_busy}]
# max: the first flat timing found the top taking up to 580 ps behind an output (clear_busy into the
# directory control, out_data into the merge register of the south placements); 600 ps covers it and
# leaves 176 ps from the output register to this pin
set_output_delay {*}$core -max 600 $lane_outputs
# min: the top's receiving register needs no hold margin beyond the clock uncertainty
set_output_delay {*}$core -min 0 $lane_outputs
