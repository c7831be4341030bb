set level $::env(LEVEL)
set corner $::env(CORNER)
set data_file $::env(DATA)

set masters_of_level {obb_slice fakeram_256x128 obb_top fakeram7_2048x39}
if {![dict exists $masters_of_level $level]} {
  error "clock stages: no level $level"
}
if {$corner ni {ss ff}} {
  error "clock stages: no corner $corner"
}
set inputs [list $::env(IN) $::env(SPEF)]
if {$level eq "obb_top"} {
  lappend inputs $::env(SLICE_LEF) $::env(SLICE_LIB)
}
if {$corner eq "ff"} {
  lappend inputs $data_file
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "clock stages: missing $file"
  }
}

# One corner a session. The common setup reads the slow set, so the fast session maps each of its
# reads to the fast file of the same cells.
set macro_masters [list [dict get $masters_of_level $level]]
source flow/$level/settings.tcl
if {$corner eq "ff"} {
  rename read_liberty read_liberty_slow
  proc read_liberty {file} {
    read_liberty_slow [string map {_SS_ _FF_} $file]
  }
}
source flow/common.tcl
if {$corner eq "ff"} {
  rename read_liberty {}
  rename read_liberty_slow read_liberty
}
if {$level eq "obb_top"} {
  read_lef $::env(SLICE_LEF)
  read_liberty $::env(SLICE_LIB)
}

# every file that the session reads, with its date and checksum
set sources {}
foreach file [lrange $inputs 0 end-[expr {$corner eq "ff"}]] {
  set date [clock format [file mtime $file] -format "%Y-%m-%d %H:%M" -timezone :UTC]
  lappend sources [list $corner $file $date [string range [lindex [exec md5sum $file] 0] 0 11]]
}

set ::clock_tree_built 1
load_design $level $::env(IN) constraints/$level.func.sdc
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc arrival {pin_name edge} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $pin_name]
  }
  if {[llength $pin] != 1} {
    error "clock stages: no pin $pin_name"
  }
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock stages: no clock arrival at $pin_name"
  }
  return $value
}

# Stages from the clk port to a sink, each a driving cell with the net it drives, found by walking
# back from the sink through the drivers. A clock gate passes its CLK pin, and every other cell on
# a clock path here has one input.
proc clock_path {sink} {
  set stages {}
  set pin $sink
  set edge rise
  while 1 {
    set net [get_nets -of_objects $pin]
    if {[llength $net] != 1} {
      error "clock stages: [get_full_name $pin] is on no net"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set port [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $port] != 1} {
        error "clock stages: net [get_full_name $net] has no driver"
      }
      set stages [linsert $stages 0 [stage_of [get_full_name $port] {} $net $edge port]]
      return $stages
    }
    if {[llength $driver] != 1} {
      error "clock stages: net [get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_property $driver instance]
    set master [get_property $cell ref_name]
    set clock_input [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match ICG* $master]} {
      set clock_input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    if {[llength $clock_input] != 1} {
      error "clock stages: no single clock input on [get_full_name $cell] ($master)"
    }
    set stages [linsert $stages 0 [stage_of [get_full_name $driver] [get_full_name $clock_input] $net $edge $master]]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set pin $clock_input
  }
}

# the wire a stage drives, from the routed database, and its fanout
proc stage_of {output input net edge master} {
  set db_net [sta::sta_to_db_net $net]
  set layers {}
  set length 0
  set wire [$db_net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      dict incr layers [[$shape getTechLayer] getName] [$shape getLength]
      incr length [$shape getLength]
    }
  }
  if {$length > 0 && [get_property $net wire_capacitance] <= 0} {
    error "clock stages: net [get_full_name $net] is routed but has no extracted wires"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set fanout [expr {[llength $loads] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  set drive -
  regexp {x(\d+(p\d+)?f?)_} $master -> drive
  set input_edge $edge
  if {[string match INV* $master] || [string match CKINV* $master]} {
    set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  return [dict create output $output input $input net [get_full_name $net] master $master drive $drive \
    fanout $fanout length [expr {$length / double($::dbu)}] \
    layers [lmap {layer value} $layers {list $layer [expr {$value / double($::dbu)}]}] \
    edge $edge input_edge $input_edge]
}

# Arrivals along a path at this corner: a stage's cell delay runs from its input to its output, its
# wire delay from its output to the next stage's input or the sink.
proc time_path {stages sink sink_edge} {
  set timed {}
  for {set index 0} {$index < [llength $stages]} {incr index} {
    set stage [lindex $stages $index]
    if {$index + 1 < [llength $stages]} {
      set next [lindex $stages [expr {$index + 1}]]
      set end [arrival [dict get $next input] [dict get $next input_edge]]
    } else {
      set end [arrival $sink $sink_edge]
    }
    set out [arrival [dict get $stage output] [dict get $stage edge]]
    set cell 0.0
    if {[dict get $stage input] ne ""} {
      set cell [expr {$out - [arrival [dict get $stage input] [dict get $stage input_edge]]}]
    }
    dict set stage ${::corner}_cell $cell
    dict set stage ${::corner}_wire [expr {$end - $out}]
    dict set stage ${::corner}_arrival $end
    lappend timed $stage
  }
  return $timed
}

# the slow session picks the sinks and writes the paths, the fast one times the same pins again
if {$corner eq "ss"} {
  set axi_pins {}
  if {$level eq "obb_top"} {
    set axi_pins [lmap pin [all_registers -clock_pins -clock axi_clk] {get_full_name $pin}]
  }
  set latest [dict create register {-1e9 {}} sram {-1e9 {}}]
  set slice_pins {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set name [get_full_name $pin]
    if {$name in $axi_pins} continue
    set master [get_property [get_property $pin instance] ref_name]
    if {$master eq "obb_slice"} {
      lappend slice_pins $name
      continue
    }
    set kind [expr {$master in $macro_masters ? "sram" : "register"}]
    set value [arrival $name rise]
    if {$value > [lindex [dict get $latest $kind] 0]} {
      dict set latest $kind [list $value $name]
    }
  }
  if {[lindex [dict get $latest register] 1] eq ""} {
    error "clock stages: no core_clk register in $level"
  }
  if {[lindex [dict get $latest sram] 1] eq ""} {
    error "clock stages: no core_clk SRAM clock pin in $level"
  }
  set sinks {}
  lappend sinks [list "latest register" [lindex [dict get $latest register] 1]]
  lappend sinks [list "latest SRAM clock pin" [lindex [dict get $latest sram] 1]]
  if {$level eq "obb_top"} {
    if {[llength $slice_pins] != 4} {
      error "clock stages: [llength $slice_pins] slice clock pins, not 4"
    }
    foreach pin [lsort $slice_pins] {
      lappend sinks [list "slice clock pin" $pin]
    }
  }
  set paths {}
  foreach sink $sinks {
    lassign $sink kind pin
    set stages [time_path [clock_path [get_pins $pin]] $pin rise]
    lappend paths [dict create kind $kind sink $pin stages $stages]
  }
  set channel [open $data_file w]
  puts $channel [dict create sources $sources paths $paths]
  close $channel
  puts "clock stages: [llength $paths] paths of $level written to $data_file"
} else {
  set channel [open $data_file]
  set data [read $channel]
  close $channel
  if {[catch {dict get $data paths} paths] || [catch {dict get $data sources} slow_sources] || [llength $paths] == 0} {
    error "clock stages: no paths in $data_file"
  }

  # both sessions must have read the same layout and wires
  foreach slow $slow_sources {
    foreach fast $sources {
      if {[lindex $slow 1] eq [lindex $fast 1] && [lindex $slow 3] ne [lindex $fast 3]} {
        error "clock stages: [lindex $slow 1] changed between the SS and FF sessions"
      }
    }
  }
  foreach path $paths {
    foreach key {kind sink stages} {
      if {![dict exists $path $key]} {
        error "clock stages: a path in $data_file has no $key"
      }
    }
  }

  # table of each path, with the ratio of each stage's delay at SS to that at FF
  set out [open $::env(OUT) w]
  puts $out "Clock stages of $level, core_clk, late arrivals in ps with the late derate of the functional"
  puts $out "constraints, one session at SS and one at FF, extracted wires. Written by scripts/clock_stages.tcl."
  puts $out ""
  puts $out [format "%-6s %-58s %-17s %s" corner input "date (UTC)" md5]
  foreach source [concat $slow_sources $sources] {
    puts $out [format "%-6s %-58s %-17s %s" {*}$source]
  }
  set row_format "%-3s %-34s %-20s %-5s %6s %8s %8s %8s %8s %8s %8s %8s %6s  %s"
  foreach path $paths {
    set timed [time_path [dict get $path stages] [dict get $path sink] rise]
    set last [lindex $timed end]
    puts $out ""
    puts $out [format "%s: %s, %.1f ps at SS, %.1f ps at FF" [dict get $path kind] [dict get $path sink] \
      [dict get $last ss_arrival] [dict get $last ff_arrival]]
    puts $out [format $row_format # driver cell drive fanout "wire um" "SS cell" "SS wire" "SS at" "FF cell" \
      "FF wire" "FF at" SS/FF "wire by layer (um)"]
    set totals [dict create ss_cell 0 ss_wire 0 ff_cell 0 ff_wire 0 length 0]
    set index 0
    foreach stage $timed {
      set driver [dict get $stage output]
      if {[dict get $stage input] ne ""} {
        set driver [file dirname $driver]
      }
      set layers {}
      foreach item [lsort -real -decreasing -index 1 [dict get $stage layers]] {
        if {[lindex $item 1] >= 0.05} {
          lappend layers [format "%s %.1f" {*}$item]
        }
      }
      set slow [expr {[dict get $stage ss_cell] + [dict get $stage ss_wire]}]
      set fast [expr {[dict get $stage ff_cell] + [dict get $stage ff_wire]}]
      set ratio -
      if {$fast > 0} {
        set ratio [format %.2f [expr {$slow / $fast}]]
      }
      puts $out [format $row_format $index $driver [dict get $stage master] [dict get $stage drive] \
        [dict get $stage fanout] [format %.1f [dict get $stage length]] \
        [format %.1f [dict get $stage ss_cell]] [format %.1f [dict get $stage ss_wire]] \
        [format %.1f [dict get $stage ss_arrival]] [format %.1f [dict get $stage ff_cell]] \
        [format %.1f [dict get $stage ff_wire]] [format %.1f [dict get $stage ff_arrival]] $ratio [join $layers ", "]]
      foreach key {ss_cell ss_wire ff_cell ff_wire} {
        dict set totals $key [expr {[dict get $totals $key] + [dict get $stage $key]}]
      }
      dict set totals length [expr {[dict get $totals length] + [dict get $stage length]}]
      incr index
    }
    set slow [expr {[dict get $totals ss_cell] + [dict get $totals ss_wire]}]
    set fast [expr {[dict get $totals ff_cell] + [dict get $totals ff_wire]}]
    puts $out [format "total: %d stages, %.1f um of wire, at SS %.1f ps in cells and %.1f ps in wires (%.0f%%), at FF %.1f and %.1f ps, SS/FF %.2f for cells, %.2f for wires, %.2f in all" \
      [llength $timed] [dict get $totals length] [dict get $totals ss_cell] [dict get $totals ss_wire] \
      [expr {100 * [dict get $totals ss_wire] / $slow}] [dict get $totals ff_cell] [dict get $totals ff_wire] \
      [expr {[dict get $totals ss_cell] / [dict get $totals ff_cell]}] \
      [expr {[dict get $totals ff_wire] > 0 ? [dict get $totals ss_wire] / [dict get $totals ff_wire] : 0}] \
      [expr {$slow / $fast}]]
  }
  close $out
  puts "clock stages: $level written to $::env(OUT)"
}
