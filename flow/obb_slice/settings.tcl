# floorplan targets
set utilization 0.63
set aspect 1.5
set front_strip 20.0
set min_channel 9.5
set macro_halo 1.08
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set pin_layer M4

# macro order from the front strip: one engine a channel, level 0 in the middle row
set engines {{0 bid} {0 ask} {1 bid} {1 ask}}
set macro_pattern {g_group\W*(\d+)\W+u_group\.u_(bid|ask)\.g_word\W*(\d+)\W}

# scan
set scan_chains 8
