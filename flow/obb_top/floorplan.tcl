set macro_masters {fakeram7_2048x39}
source flow/common.tcl
source flow/obb_top/settings.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
load_design obb_top $::env(NETLIST) $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  expr {$value / double($::dbu)}
}
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# outline from the slice abstract
set slice_master [$db findMaster obb_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set spine [expr {round($spine_width / $column_grid) * $column_grid}]
set band [expr {round($south_band / $placement_grid) * $placement_grid}]
set north_y [snap_up [expr {$band + $slice_height + $slice_channel}] $placement_grid]
if {$north_y - $band - $slice_height > $max_slice_channel} {
  error "floorplan: the channel between the slices is wider than $max_slice_channel um"
}
set width [expr {2 * $slice_width + $spine}]
set height [expr {$north_y + $slice_height}]
set spine_west $slice_width
set spine_east [expr {$slice_width + $spine}]
puts [format "outline: %.3f x %.3f um, slices %.2f x %.2f um, spine %.2f um, south band %.2f um, channel %.2f um" \
  $width $height $slice_width $slice_height $spine $band [expr {$north_y - $band - $slice_height}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The slice's pins lie on its own west edge, so the west pair is mirrored to face the spine.
set slice_places [dict create \
  u_slice_sw [list 0 $band MY] \
  u_slice_nw [list 0 $north_y MY] \
  u_slice_se [list $spine_east $band R0] \
  u_slice_ne [list $spine_east $north_y R0]]
dict for {name place} $slice_places {
  lassign $place x y orientation
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: no slice instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "slice: %s at (%.3f, %.3f) %s" $name $x $y $orientation]
}

# Stream 0's two ways stand in the west column and stream 1's in the east, with their pin edges
# facing the lookup channel. The upper way is flipped in y so that both ways' address pins meet near
# the middle.
set sram_master [$db findMaster fakeram7_2048x39]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set west_column [snap_up [expr {$spine_west + $directory_gap}] $column_grid]
set east_column [expr {$width - $west_column - $sram_width}]

# The SRAM pins are M4 stubs on the 0.048 um grid of the macro. A flipped way meets the top's M4
# tracks only with an offset, so the upper way is raised by that much.
set m4_pitch 0.048
set m4_offset 0.012
set pin_box [[lindex [[$sram_master findMTerm {addr_in[0]}] getMPins] 0] getGeometry]
set pin_offset [um [expr {([[lindex $pin_box 0] yMin] + [[lindex $pin_box 0] yMax]) / 2}]]
set lower_y [snap_up $directory_bottom $m4_pitch]

# The M4 shapes along the facing edges of two abutted ways stood 0.04 um apart, which the router's
# end-to-end spacing check flags, so the upper way starts two M4 pitches higher.
set upper_y [expr {$lower_y + $sram_height + 2 * $m4_pitch}]
while {abs(fmod($upper_y + $sram_height - $pin_offset - $m4_offset + 1e-6, $m4_pitch)) > 2e-6} {
  set upper_y [expr {$upper_y + 0.001}]
}
set upper_y [expr {round($upper_y * 1000) / 1000.0}]

set directory_places [dict create \
  u_lookup0.u_way0 [list $west_column $lower_y MY] \
  u_lookup0.u_way1 [list $west_column $upper_y R180] \
  u_lookup1.u_way0 [list $east_column $lower_y R0] \
  u_lookup1.u_way1 [list $east_column $upper_y MX]]
set directory {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  if {![regexp {^(u_lookup\d\.u_way\d)\.} [$inst getName] -> way] || ![dict exists $directory_places $way]} {
    error "floorplan: directory macro [$inst getName] belongs to no way"
  }
  lassign [dict get $directory_places $way] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend directory $inst
  puts [format "directory: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orientation]
}
if {[llength $directory] != 4} {
  error "floorplan: [llength $directory] directory macros, not 4"
}
set channel_west [expr {$west_column + $sram_width}]
set channel_east $east_column
puts [format "lookup channel: %.2f um between the directory columns, %.2f um beside the slices" \
  [expr {$channel_east - $channel_west}] [expr {$west_column - $spine_west}]]

# keep-outs: only top-level cells in the spine and south band
foreach x_range [list [list 0 [expr {$spine_west + $slice_halo}]] [list [expr {$spine_east - $slice_halo}] $width]] {
  lassign $x_range x_low x_high
  odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round(($band - $slice_halo) * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($height * $dbu)}]
}

# south edge pins in bus order from west to east, with the clock and resets at the spine
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set axi [concat [bus s_axi_awaddr 12] s_axi_awvalid s_axi_awready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
  s_axi_wvalid s_axi_wready [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready [bus s_axi_araddr 12] s_axi_arvalid \
  s_axi_arready [bus s_axi_rdata 32] [bus s_axi_rresp 2] s_axi_rvalid s_axi_rready]
set west_pins [concat tob0_valid [bus tob0_data 208] qin0_valid qin0_ready [bus qin0_data 208] $axi]
set spine_pins {clk rst_n aresetn axi_clk_out}
set east_pins [concat scan_en test_mode [bus scan_in 36] [bus scan_out 36] qin1_valid qin1_ready [bus qin1_data 208] \
  tob1_valid [bus tob1_data 208]]

set placed [concat $west_pins $spine_pins $east_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "floorplan: port [$bterm getName] has no place on the south edge"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "floorplan: a port is placed twice"
}

set margin 2.0
set spine_middle [expr {$width / 2}]
set spine_pitch 1.0
set spine_start [expr {$spine_middle - 0.5 * $spine_pitch * ([llength $spine_pins] - 1)}]
set west_end [expr {$spine_start - 2 * $spine_pitch}]
set east_start [expr {$spine_start + [llength $spine_pins] * $spine_pitch + $spine_pitch}]
proc place_row {pins x_low x_high} {
  set pitch [expr {($x_high - $x_low) / ([llength $pins] - 1)}]
  set index 0
  foreach pin $pins {
    place_pin -pin_name $pin -layer $::pin_layer -location [list [expr {$x_low + $index * $pitch}] 0] -force_to_die_boundary
    incr index
  }
  return $pitch
}
set west_pitch [place_row $west_pins $margin $west_end]
set index 0
foreach pin $spine_pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list [expr {$spine_start + $index * $spine_pitch}] 0] -force_to_die_boundary
  incr index
}
set east_pitch [place_row $east_pins $east_start [expr {$width - $margin}]]
puts [format "pins: %d west of the spine at %.3f um, %d at the spine, %d east at %.3f um" \
  [llength $west_pins] $west_pitch [llength $spine_pins] [llength $east_pins] $east_pitch]

# The north stations, the merge register and the output registers are fenced where the record path
# needs them, each fence as tall as its cells need at the region fill. The placer was seen to ignore
# inclusive regions.
proc region {name pattern x_low x_high y_low y_high} {
  set block [ord::get_db_block]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  if {[llength $members] == 0} {
    error "floorplan: no instance matches $pattern for $name"
  }
  set height [snap_up [expr {$area / $::region_fill / ($x_high - $x_low)}] 0.54]
  if {$y_low eq "centre"} {
    set y_low [expr {$y_high - 0.5 * $height}]
  }
  set y_high [expr {$y_low + $height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $::dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region: %s holds %d cells (%.0f um2) in (%.1f %.1f) to (%.1f %.1f)" $name [llength $members] $area $x_low $y_low $x_high $y_high]
}
proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}
region stations $station_pattern [expr {$spine_west + $macro_halo}] [expr {$spine_east - $macro_halo}] centre $station_height
region merge $merge_pattern [expr {$channel_west + $macro_halo}] [expr {$channel_east - $macro_halo}] centre $merge_height

foreach stream {0 1} {
  region output$stream "^u_merge\\.tob${stream}_" [pin_x tob${stream}_valid] [pin_x tob${stream}_data\[207\]] $output_row {}
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps, with the rows cut back around the slices and the directory as their keep-out. Row pieces in
# the channel between the slices and beside the directory are dropped, so no top cell lands there.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_height $row_min_height -row_min_width $row_min_width

write_stage $::env(OUT)
write_def $::env(DEF)
