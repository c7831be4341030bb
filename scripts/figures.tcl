# usage: LEVEL=obb_slice|obb_top DEF=layout.def SYNTH_LOG=synth.log [SLICE_LEF=obb_slice.lef]
#        COUNTS=out.txt openroad -exit scripts/figures.tcl
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "obb_slice"} {
  read_lef $platform/lef/fakeram_256x128.lef
} else {
  read_lef $platform/lef/fakeram7_2048x39.lef
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set over {}
proc um {value} {
  expr {$value / double($::dbu)}
}
proc figure {name value unit limit} {
  puts [format "figure: %-28s %10.2f %-3s limit %.2f%s" $name $value $unit $limit [expr {$value > $limit ? "  OVER" : ""}]]
  if {$value > $limit} {
    lappend ::over $name
  }
}

# cells by threshold voltage; taps, fillers and decaps carry no logic, and fillers and decaps take
# no area from the utilization
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    if {[$master getName] eq "obb_slice"} {
      lappend blocks $inst
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    error "figures: cell [$inst getName] of [$master getName] has no threshold voltage"
  }
  dict incr counts $vt
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
  error "figures: no cells in $::env(DEF)"
}
set channel [open $::env(COUNTS) w]
puts $channel "$level [dict get $counts L] [dict get $counts R] [dict get $counts SL]"
close $channel
puts [format "cells: %d (LVT %d, RVT %d, SLVT %d)" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
figure "$level SLVT placed" [expr {100.0 * [dict get $counts SL] / $cells}] % 32.0

# SLVT share of the synthesized netlist, from the counts in the synthesis log
proc synth_counts {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^slvt [0-9.]+% \(LVT (\d+), RVT (\d+), SLVT (\d+)\)$} $text -> lvt rvt slvt]} {
    error "figures: no SLVT line in $file"
  }
  list $lvt $rvt $slvt
}
proc share {lvt rvt slvt} {
  expr {100.0 * $slvt / ($lvt + $rvt + $slvt)}
}
set synth_counts [synth_counts $::env(SYNTH_LOG)]
figure "$level SLVT synthesized" [share {*}$synth_counts] % 32.0

# the whole chip: the top and four slices
if {$level eq "obb_top"} {
  set channel [open $::env(SLICE_COUNTS)]
  if {![regexp {^obb_slice (\d+) (\d+) (\d+)} [read $channel] -> lvt rvt slvt]} {
    error "figures: no slice counts in $::env(SLICE_COUNTS)"
  }
  close $channel
  figure "chip SLVT placed" [share {*}[lmap top [list [dict get $counts L] [dict get $counts R] [dict get $counts SL]] slice [list $lvt $rvt $slvt] {expr {$top + 4 * $slice}}]] % 32.0
  set slice_synth [synth_counts $::env(SLICE_SYNTH_LOG)]
  figure "chip SLVT synthesized" [share {*}[lmap top $synth_counts slice $slice_synth {expr {$top + 4 * $slice}}]] % 32.0
}

if {$level eq "obb_slice"} {
  # Utilization is (cells + macros) over the core. The floorplan sized the outline for 63% of the
  # synthesized cells and the macros' outlines, and placement adds taps, scan flops and repair
  # buffers to it. The synthesized area holds the macros at their Liberty area, which is smaller
  # than their outline.
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set channel [open $::env(SYNTH_LOG)]
  set found [regexp -line {^area ([0-9.]+)$} [read $channel] -> synth_area]
  close $channel
  if {!$found} {
    error "figures: no area in $::env(SYNTH_LOG)"
  }
  set channel [open $platform/lib/NLDM/fakeram_256x128.lib]
  set found [regexp {\marea\s*:\s*([0-9.]+)} [read $channel] -> macro_liberty_area]
  close $channel
  if {!$found} {
    error "figures: no macro area in the Liberty file"
  }
  set synth_cell_area [expr {$synth_area - $macro_count * $macro_liberty_area}]
  figure "utilization at the outline" [expr {100.0 * ($synth_cell_area + $macro_area) / $core_area}] % 63.0
  puts [format "figure: %-28s %10.2f %%   (cells %.0f um2, macros %.0f um2, core %.0f um2)" "utilization placed" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

  # every signal pin on the spine edge, which is the west edge of the slice as drawn
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      incr pins
      if {[$box xMin] != [$die xMin]} {
        puts "pin [$bterm getName] is not on the spine edge"
        lappend over "pin [$bterm getName]"
      }
    }
  }
  puts "pins: $pins on the spine edge checked"
} else {
  # channels between the slices: the gap between the south and north slice of each side
  if {[llength $blocks] != 4} {
    error "figures: [llength $blocks] slices in the top"
  }
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst $blocks {
    set box [$inst getBBox]
    foreach other $blocks {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] < [$box yMax]} continue
      if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
      figure "channel [$inst getName]-[$other getName]" [um [expr {[$other_box yMin] - [$box yMax]}]] um 12.0
    }

    # the slice's pin edge faces the spine: its west edge as drawn, the east one once mirrored
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
    set orientation [$inst getOrient]
    if {($west && $orientation ne "MY") || (!$west && $orientation ne "R0")} {
      puts "slice [$inst getName] is $orientation, its pin edge does not face the spine"
      lappend over "orientation [$inst getName]"
    }
  }

  # every signal pin of the top on the south edge
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      incr pins
      if {[$box yMin] != [$die yMin]} {
        puts "pin [$bterm getName] is not on the south edge"
        lappend over "pin [$bterm getName]"
      }
    }
  }
  puts "pins: $pins on the south edge checked"
}

if {[llength $over]} {
  puts "figures $level: FAIL ([join $over {, }])"
  exit 1
}
puts "figures $level: PASS"
