# The port delays are recorded as the constraints give them, so that they can be aligned with the
# sign-off's references once the wires are read. The label starts each line that the procs print.
namespace eval ::ports {
  variable delays {}
  variable label ports
}
proc load_design_with_ports {design database sdc} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::ports::base_$command
    proc ::$command {args} "lappend ::ports::delays \[list $command \$args\]; ::ports::base_$command {*}\$args"
  }
  load_design $design $database $sdc
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::ports::base_$command ::$command
  }
  if {[llength $::ports::delays] == 0} {
    error "$::ports::label: the constraints set no port delays"
  }
}

# The constraints count the port budgets from the register nearest the mean clock arrival. The
# sign-off times one corner a session, so its reference is the register nearest the mean at that
# corner, on the extracted wires; this session holds SS and FF at once, and took the register
# nearest the mean at both before the wires were read. Each port delay on core_clk is therefore
# shifted here by the difference between this session's reference and the one the sign-off takes:
# the maximum delays by the late arrivals at SS, which set setup, and the minimum delays by the
# early arrivals at FF, which set hold. On r60's layout and the sign-off's parasitics this put the
# worst quote input at -8.3 ps, where the sign-off read -8.8 ps. The constraints stay as they are.
proc nearest_to_mean {latencies} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set ranked [lmap {pin time} $latencies {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}
# The early and late arrival of the clock's rising edge at a register's clock pin at one corner.
# The reference is chosen by the midpoint of the two, but a maximum delay counts from the late
# arrival and a minimum delay from the early one, and their spread differs from pin to pin.
proc clock_edges_at {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "$::ports::label: no arrival of $clock at [get_full_name $pin] at $corner"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}
proc align_port_references {} {
  set shifted 0
  set sinks [dict create]
  foreach {kind arguments} [concat {*}$::ports::delays] {
    set clock {}
    set reference {}
    set side {}
    set values {}
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock {
          set clock [lindex $arguments [incr index]]
          lappend words $word $clock
        }
        -reference_pin {
          set reference [lindex $arguments [incr index]]
          lappend words $word $reference
        }
        -max - -min {
          set side [string range $word 1 end]
          lappend words $word
        }
        -add_delay - -rise - -fall - -clock_fall - -network_latency_included - \
        -source_latency_included {
          lappend words $word
        }
        default {
          if {[string match -* $word]} {
            error "$::ports::label: $kind $word is not aligned"
          }
          lappend values $word
        }
      }
    }
    # axi_clk is divided from core_clk, and with two corners in one session its fast latencies
    # carry the slow corner's up to the divider, so only core_clk's references are aligned
    if {$reference eq "" || $clock ne "core_clk"} continue
    if {$side eq "" || [llength $values] != 2} {
      error "$::ports::label: $kind $arguments has no single side and value"
    }
    if {![dict exists $sinks $clock]} {
      set latencies [::clock_arrival::sinks $clock]
      foreach corner {ss ff} {
        if {![dict exists $latencies $corner]} {
          error "$::ports::label: no $corner latencies on $clock"
        }
      }
      dict set sinks $clock $latencies
    }
    set latencies [dict get $sinks $clock]
    set corner [expr {$side eq "max" ? "ss" : "ff"}]
    set edge [expr {$side eq "max" ? 1 : 0}]
    set signoff_pin [nearest_to_mean [dict get $latencies $corner]]
    set signoff_name [get_full_name $signoff_pin]
    set name [get_full_name $reference]
    set shift [expr {[lindex [clock_edges_at $signoff_pin $corner $clock] $edge] - \
      [lindex [clock_edges_at $reference $corner $clock] $edge]}]
    lassign $values value ports
    set value [expr {$kind eq "set_input_delay" ? $value + $shift : $value - $shift}]
    $kind {*}$words $value $ports
    if {![info exists ::ports::reported($clock,$side)] || \
        abs($::ports::reported($clock,$side) - $shift) > 0.05} {
      puts [format "%s: %s %s delays counted from %s, %.1f ps from this session's %s at %s" \
        $::ports::label $clock $side $signoff_name $shift $name [string toupper $corner]]
      set ::ports::reported($clock,$side) $shift
    }
    incr shifted
  }
  return $shifted
}
