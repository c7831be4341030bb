set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set constraints $::env(CONSTRAINTS)
file mkdir $reports
set tag ${mode}_$corner

# one corner a session, with setup and hold both timed at each
if {$corner ni {ss ff}} {
  error "flat: no corner $corner"
}
set check_names {max setup min hold}

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set suffix [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}

# the SRAMs have a typical view only, taken at both corners
set sram_masters {fakeram_256x128 fakeram7_2048x39}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# both levels, the slice netlist in its four places
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier obb_top
set slices [lsort [lmap cell [get_cells -filter "ref_name =~ obb_slice*" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "flat: [llength $slices] slice instances, not 4"
}

# extracted wires of each level
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# every net between pins must have its extracted wires, checked once the reports are written
set bare {}
foreach net [get_nets -hierarchical *] {
  if {[get_property $net wire_capacitance] > 0} continue
  if {[llength [get_pins -quiet -of_objects $net]] < 2} continue
  lappend bare [get_full_name $net]
}
set channel [open $reports/bare_nets_$tag.txt w]
puts $channel [join $bare "\n"]
close $channel

# the top's constraints for the mode, on the built trees
set ::clock_tree_built 1
read_sdc $constraints/obb_top.$mode.sdc

# The slice's SRAMs keep the derate of their typical view, which only the slice's constraints give.
set derates 0
set channel [open $constraints/obb_slice.$mode.sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
    incr derates
  }
}
close $channel
if {$derates == 0} {
  error "flat: no SRAM derate in $constraints/obb_slice.$mode.sdc"
}

# the register whose clock arrival the top's port budgets count from, now over both levels
set reference [lindex [at_mean_arrival core_clk] end]
puts [format "flat: top port delays count from %s, clock arrival %.1f ps late, %.1f ps early" \
  [get_full_name $reference] [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$tag.rpt

# mean late clock arrival at each slice's registers, from which the port budgets count
set clock_period [get_property [get_clocks core_clk] period]
set slice_mean {}
foreach slice $slices {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if {![string match $slice/* [get_full_name $pin]]} continue
    if {[get_property [get_property $pin instance] ref_name] in $sram_masters} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  dict set slice_mean $slice [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc verdict {failed key} {
  return "[expr {$failed ? "miss" : "met"}] $key"
}

# worst paths and totals of each check, and the slack through each slice port with the arrival and
# required time at the pin
set summary {}
foreach side {max min} {
  set check [dict get $check_names $side]
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${check}_$tag.rpt
  set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }]]
  foreach path [lrange $ranked 0 9] {
    lassign $path slack from to
    puts [format "flat: path %s %s %s %.1f ps from %s to %s" $check $mode $corner $slack $from $to]
  }
  set inner [find_timing_paths -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 1 -endpoint_path_count 1]
  foreach path [lrange [lsort -real -index 0 [lmap path $inner {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }]] 0 0] {
    puts [format "flat: path %s %s %s between registers %.1f ps from %s to %s" $check $mode $corner {*}$path]
  }

  lassign [dict get {max {max min} min {min max}} $side] arrival_pick required_pick
  set channel [open $reports/ports_${check}_$tag.txt w]
  puts $channel "# instance port direction slack arrival required clock_mean period ($check, ps)"
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      set port [string range [get_full_name $pin] [string length $slice/] end]
      if {$port eq "clk"} continue
      set slack [get_property $pin slack_$side]
      set arrival [tcl::mathfunc::$arrival_pick [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]]
      set required [tcl::mathfunc::$required_pick [get_property $pin required_${side}_rise] [get_property $pin required_${side}_fall]]
      puts $channel [list $slice $port [get_property $pin direction] $slack $arrival $required \
        [dict get $slice_mean $slice] $clock_period]
    }
  }
  close $channel

  # summary line of the check, mode and corner, with the key that signoff/pending would list
  lappend summary [format "flat: %s %s %s worst %.1f ps, total %.1f ps: %s" $check $mode $corner $worst $total \
    [verdict [expr {$worst < 0}] flat_${check}_$tag]]
}

# Clock insertion and skew on the flat network, at SS in the functional mode: the late arrival at
# every register and SRAM clock pin of both levels, and at the slice clock pins.
if {$mode eq "func" && $corner eq "ss"} {
  set insertion_limits {core_clk 650 axi_clk 765}
  set insertion_keys {core_clk flat_insertion_core axi_clk flat_insertion_axi}
  set skew_keys {core_clk flat_skew_core axi_clk flat_skew_axi}
  set skew_limit 120
  set slice_pin_limit 280
  set channel [open $reports/clock_$tag.txt w]
  puts $channel "# clock pin kind late_arrival (ps)"
  # the divided clock's registers also count as core_clk's, so each is taken under its own clock only
  set axi_pins [lmap pin [all_registers -clock_pins -clock axi_clk] {get_full_name $pin}]
  foreach clock {core_clk axi_clk} {
    set registers {}
    set macros {}
    set levels {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set name [get_full_name $pin]
      if {$clock eq "core_clk" && $name in $axi_pins} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "flat: no clock arrival at $name"
      }
      set kind [expr {[get_property [get_property $pin instance] ref_name] in $sram_masters ? "sram" : "register"}]
      puts $channel [list $clock $name $kind $arrival]
      if {$kind eq "sram"} {
        lappend macros [list $arrival $name]
      } else {
        lappend registers [list $arrival $name]
      }
      set level top
      foreach slice $slices {
        if {[string match $slice/* $name]} {
          set level $slice
        }
      }
      dict lappend levels "$level $kind" $arrival
    }
    if {[llength $registers] == 0} {
      error "flat: no $clock registers"
    }
    dict for {group arrivals} $levels {
      puts [format "flat: clock %s %s %d %ss, late arrival %.1f to %.1f ps" $clock [lindex $group 0] \
        [llength $arrivals] [lindex $group 1] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    set registers [lsort -real -index 0 $registers]
    set latest [lindex [lsort -real -index 0 [concat $registers $macros]] end]
    set limit [dict get $insertion_limits $clock]
    lappend summary [format "flat: insertion %s %.1f ps at %s, limit %d ps: %s" $clock {*}$latest $limit \
      [verdict [expr {[lindex $latest 0] > $limit}] [dict get $insertion_keys $clock]]]
    set skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
    lappend summary [format "flat: skew %s %.1f ps over %d registers of both levels, %s to %s, limit %d ps: %s" \
      $clock $skew [llength $registers] [lindex $registers 0 1] [lindex $registers end 1] $skew_limit \
      [verdict [expr {$skew > $skew_limit}] [dict get $skew_keys $clock]]]
  }
  set pins {}
  foreach slice $slices {
    set arrival [get_property [get_pins $slice/clk] arrival_max_rise]
    puts $channel [list core_clk $slice/clk slice $arrival]
    puts [format "flat: clock core_clk %s pin %.1f ps, slew %.1f ps" $slice $arrival \
      [get_property [get_pins $slice/clk] slew_max_rise]]
    lappend pins [list $arrival $slice/clk]
  }
  close $channel
  set latest [lindex [lsort -real -index 0 $pins] end]
  lappend summary [format "flat: insertion slice clock pins %.1f ps at %s, limit %d ps: %s" {*}$latest \
    $slice_pin_limit [verdict [expr {[lindex $latest 0] > $slice_pin_limit}] flat_insertion_slice_pin]]
}

foreach line $summary {
  puts $line
}
if {[llength $bare] > 0} {
  error "flat: [llength $bare] nets without extracted wires, such as [lrange $bare 0 4]"
}
set channel [open $reports/summary_$tag.txt w]
puts $channel [join $summary "\n"]
close $channel
