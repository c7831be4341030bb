set macro_masters {fakeram_256x128}
source flow/common.tcl
source flow/obb_slice/settings.tcl
load_design obb_slice $::env(NETLIST) $::env(SDC)

# outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.27
set width [expr {round(sqrt($core_area / $aspect) / $site_width / 10) * 10 * $site_width}]
set height [expr {round($width * $aspect / $row_height) * $row_height}]
puts [format "area: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" $cell_area $macro_area $core_area [expr {$utilization * 100}]]
puts [format "outline: %.3f x %.3f um" $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros by engine and word
set macro_width 16.72
set macro_height 84.0
foreach inst $macros {
  if {![regexp $macro_pattern [$inst getName] -> group side word]} {
    error "macro [$inst getName] fits no engine"
  }
  dict set engine_macros [list $group $side] $word $inst
}

# Each engine takes a pair of columns, three rows high, facing one channel. Where the channels come
# out under min_channel, the macros are packed into as few columns of three as they fill, so that each
# channel keeps room for its engine's per-level logic; an engine may then reach into the next channel.
set pair_columns [expr {2 * [llength $engines]}]
set packed_columns [expr {([llength $macros] + 2) / 3}]
set pair_channel [expr {($width - $front_strip - $pair_columns * $macro_width) / [llength $engines]}]
if {$pair_channel >= $min_channel || $packed_columns >= $pair_columns} {
  set columns $pair_columns
} else {
  set columns $packed_columns
}
set channels [expr {($columns + 1) / 2}]
set channel [expr {floor(($width - $front_strip - $columns * $macro_width) / $channels / $site_width) * $site_width}]
puts [format "macros: %d columns, %d channels of %.2f um, front strip %.1f um" $columns $channels $channel $front_strip]

# rows of macros with equal gaps above, between and below
set row_gap [expr {floor(($height - 3 * $macro_height) / 4 / $row_height) * $row_height}]
set row_y {}
foreach row {0 1 2} {
  lappend row_y [expr {$row_gap + $row * ($macro_height + $row_gap)}]
}

# Slots in the order they are filled: channel by channel, the column before the channel first,
# and in each column the middle row, then the top and the bottom.
set slots {}
set x $front_strip
for {set column 0} {$column < $columns} {incr column} {
  if {$column % 2 == 0} {
    set orientation MY
    set column_x $x
    set x [expr {$x + $macro_width + $channel}]
  } else {
    set orientation R0
    set column_x $x
    set x [expr {$x + $macro_width}]
  }
  set column_slots($column) {}
  foreach row {1 2 0} {
    lappend column_slots($column) [list $column_x [lindex $row_y $row] $orientation]
  }
}
if {$columns == $pair_columns} {
  # words alternate across the channel, level 0 in the middle row
  set engine_index 0
  foreach engine $engines {
    foreach word [lsort -integer [dict keys [dict get $engine_macros $engine]]] {
      set column [expr {2 * $engine_index + $word % 2}]
      dict set placement [dict get $engine_macros $engine $word] [lindex $column_slots($column) [expr {$word / 2}]]
    }
    incr engine_index
  }
} else {
  for {set column 0} {$column < $columns} {incr column 2} {
    foreach slot $column_slots($column) next [expr {$column + 1 < $columns ? $column_slots([expr {$column + 1}]) : {}}] {
      lappend slots $slot
      if {$next ne ""} {
        lappend slots $next
      }
    }
  }
  set slot_index 0
  foreach engine $engines {
    foreach word [lsort -integer [dict keys [dict get $engine_macros $engine]]] {
      dict set placement [dict get $engine_macros $engine $word] [lindex $slots $slot_index]
      incr slot_index
    }
  }
}
dict for {inst slot} $placement {
  lassign $slot macro_x macro_y orientation
  place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# pins on the spine edge, south to north: data bits with input and output interleaved, clk at the
# middle, then the lane control and scan at the north end; the west slices are this layout placed MY
set south {}
set north {}
for {set bit 0} {$bit < 208} {incr bit} {
  if {$bit < 104} {
    lappend south "in_data\[$bit\]" "out_data\[$bit\]"
  } else {
    lappend north "in_data\[$bit\]" "out_data\[$bit\]"
  }
}
lappend north rst_n in_valid in_clear in_marker
for {set bit 0} {$bit < 9} {incr bit} {
  lappend north "in_row\[$bit\]"
}
lappend north "in_credit\[0\]" "in_credit\[1\]" out_valid out_marker out_hold clear clear_busy scan_en
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set margin 2.0
set middle [expr {$height / 2}]
set pitch [expr {($middle - $margin) / [llength $south]}]
set index 0
foreach pin $south {
  place_pin -pin_name $pin -layer $pin_layer -location [list 0 [expr {$margin + $index * $pitch}]] -force_to_die_boundary
  incr index
}
place_pin -pin_name clk -layer $pin_layer -location [list 0 $middle] -force_to_die_boundary
set pitch [expr {($height - $margin - $middle) / [llength $north]}]
set index 1
foreach pin $north {
  place_pin -pin_name $pin -layer $pin_layer -location [list 0 [expr {$middle + $index * $pitch}]] -force_to_die_boundary
  incr index
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# taps, with the rows cut back around the macros as their keep-out
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage $::env(OUT)
