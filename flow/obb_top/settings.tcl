# floorplan targets
set spine_width 80.0
set south_band 40.0
set slice_channel 6.0
set max_slice_channel 12.0
set directory_gap 2.0
set directory_bottom 40.0
set macro_halo 1.08
set slice_halo 0.54
set tap_distance 25
set row_min_height 10.0
set row_min_width 5.0
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set pin_layer M5

# Slice rows sit on a 2.16 um grid, the least multiple of the 0.27 um row and the 0.048 um M4 pitch,
# so that the slices' rows and M4 pins fall on the top's rows and tracks. Columns sit on 0.432 um,
# the least multiple of the site and the M3 and M5 pitches.
set placement_grid 2.16
set column_grid 0.432

# stations and merge register, by hierarchy name, in fences
set station_pattern {^u_station_n[ew]\.}
set merge_pattern {^u_merge\.merge_}
set station_height 420.0
set merge_height 200.0
set output_row 0.54
set region_fill 0.35

# scan chains of the top's own registers, after the 32 of the slices
set scan_first_chain 32
set scan_chains 4

# placement
set place_density 0.9
