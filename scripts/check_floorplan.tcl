# usage: DEF=placed.def SETTINGS=flow/LEVEL/settings.tcl openroad -exit scripts/check_floorplan.tcl
source $::env(SETTINGS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc um {value} {
  expr {$value / double($::dbu)}
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline and utilization
if {abs($die_height / $die_width - $aspect) > 0.01 * $aspect} {
  fail [format "outline %.2f x %.2f um is not %.2f high for 1 wide" $die_width $die_height $aspect]
}
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set placed_utilization [expr {$used / $core_area}]
puts [format "utilization %.1f%% (floorplan %.0f%%)" [expr {100 * $placed_utilization}] [expr {100 * $utilization}]]
# placement adds taps, scan flops and repair buffers to the synthesized area, at most ten points
if {$placed_utilization < $utilization - 0.005 || $placed_utilization > $utilization + 0.10} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $utilization}] [expr {100 * $utilization + 10}]]
}

# macros: upright, pin edge on a channel, clear of the front strip
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {$orientation ni {R0 MY}} {
    fail "macro $name is $orientation, not R0 or MY"
    continue
  }
  if {[um [$box xMin]] < $front_strip - 0.01} {
    fail "macro $name reaches into the front strip"
  }
  # the pins are on the west edge of the upright macro, so on the east edge once mirrored
  if {$orientation eq "R0"} {
    set channel_low [expr {[$box xMin] - round($min_channel * $dbu)}]
    set channel_high [$box xMin]
  } else {
    set channel_low [$box xMax]
    set channel_high [expr {[$box xMax] + round($min_channel * $dbu)}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[$other_box xMax] > $channel_low && [$other_box xMin] < $channel_high} {
      fail "macro $name faces [$other getName] across less than $min_channel um"
    }
  }
}

# keep-outs around the macros
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# pins: all on the spine edge, data bits south to north and interleaved, clk in the middle,
# control and scan north of the data
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set pin_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes [$bterm getBPins]
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes"
    continue
  }
  set shape [lindex [[lindex $boxes 0] getBoxes] 0]
  if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
    fail "pin $name is on [[$shape getTechLayer] getName], above $top_routing_layer"
  }
  if {[$shape xMin] != [$die xMin]} {
    fail "pin $name is not on the spine edge"
  }
  dict set pin_y $name [expr {([$shape yMin] + [$shape yMax]) / 2}]
}
set previous -1
for {set bit 0} {$bit < 208} {incr bit} {
  foreach bus {in_data out_data} {
    set pin "$bus\[$bit\]"
    if {![dict exists $pin_y $pin]} {
      fail "pin $pin is missing"
      continue
    }
    if {[dict get $pin_y $pin] <= $previous} {
      fail "pin $pin is out of the bus order"
    }
    set previous [dict get $pin_y $pin]
  }
}
set data_top $previous
if {abs([um [dict get $pin_y clk]] - $die_height / 2) > 1.0} {
  fail [format "clk is at %.2f um, not the middle of the edge" [um [dict get $pin_y clk]]]
}
dict for {pin y} $pin_y {
  if {![regexp {^(in_data|out_data|clk)} $pin] && $y < $data_top} {
    fail "control pin $pin lies among the data pins"
  }
}

# routing layers of the flow and the supply pins
if {![regexp {^M\d+-(M\d+)$} $signal_layers -> signal_top] || [[$tech findLayer $signal_top] getRoutingLevel] > $top_level} {
  fail "signal layers $signal_layers reach above $top_routing_layer"
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      set layer [$shape getTechLayer]
      if {[$shape isVia]} continue
      if {[$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has wire on [$layer getName]"
        break
      }
    }
  }
}

# scan chains: scan_in[i] through the scan flops to scan_out[i], equal lengths; repair may have put
# buffers on the way
proc loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}
set in_chain 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  set length 0
  set ended 0
  while {$net ne "NULL" && !$ended && $length <= [llength $cells]} {
    set next "NULL"
    foreach load [loads $net] {
      lassign $load kind object
      if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
        set ended 1
      } elseif {$kind eq "flop"} {
        set next [[$object findITerm QN] getNet]
        incr length
      }
    }
    set net $next
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
  incr in_chain $length
}
set flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    fail "register [$inst getName] is no scan flop"
  }
}
puts "chains: $lengths"
if {$in_chain != $flops} {
  fail "the chains hold $in_chain of $flops scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one"
}

if {[llength $failures]} {
  puts "floorplan check: FAIL ([llength $failures])"
  exit 1
}
puts "floorplan check: PASS"
