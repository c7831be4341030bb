# usage: tclsh scripts/scan_chains.tcl NETLIST CHAINS [BLOCK BLOCK_CHAINS]
# Prints "chain I length L inversions N" for scan_in[I] to scan_out[I] of a flat netlist written by
# the layout. A hardened BLOCK in the netlist adds the chains listed in BLOCK_CHAINS.
lassign $argv netlist_file chain_count block_module block_chains_file

set channel [open $netlist_file]
set text [read $channel]
close $channel

# block chains
set block_chains {}
if {$block_module ne ""} {
  set channel [open $block_chains_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) length (\d+) inversions (\d+)} $line -> chain length inversions]} {
      dict set block_chains $chain [list $length $inversions]
    }
  }
  close $channel
  if {[dict size $block_chains] == 0} {
    puts stderr "no chains in $block_chains_file"
    exit 1
  }
}

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# connections: the loads of every net, and the nets on every instance pin
set loads [dict create]
set pin_nets [dict create]
set instances 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
    dict lappend loads [net_name $source] [list assign [net_name $target]]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell instance pins]} continue
  if {$cell in {module input output wire inout}} continue
  set instance [net_name $instance]
  incr instances
  foreach {- pin connection} [regexp -all -inline {\.(\w+)\s*\(((?:[^()]|\\\S+)*?)\)\s*(?:,|$)} $pins] {
    set connection [string trim $connection]
    if {[string index $connection 0] eq "\{"} {
      set bits [lreverse [split [string trim $connection "\{\} \n"] ","]]
      for {set bit 0} {$bit < [llength $bits]} {incr bit} {
        set net [net_name [lindex $bits $bit]]
        dict set pin_nets $instance "$pin\[$bit\]" $net
        dict lappend loads $net [list pin $instance "$pin\[$bit\]" $cell]
      }
    } elseif {$connection ne ""} {
      set net [net_name $connection]
      dict set pin_nets $instance $pin $net
      dict lappend loads $net [list pin $instance $pin $cell]
    }
  }
}
if {$instances == 0} {
  puts stderr "no instances in $netlist_file"
  exit 1
}

# The next element of a chain: a scan flop's SI, a block's scan input or the scan output port,
# reached through buffers and inverters. Anything else on the way is functional logic.
proc next_stops {net chain} {
  set stops {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {$net eq "scan_out\[$chain\]"} {
      lappend stops [list port $net $inversions]
    }
    if {![dict exists $::loads $net]} continue
    foreach load [dict get $::loads $net] {
      if {[lindex $load 0] eq "assign"} {
        lappend queue [list [lindex $load 1] $inversions]
        continue
      }
      lassign $load - instance pin cell
      if {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        lappend queue [list [dict get $::pin_nets $instance Y] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "A"} {
        lappend queue [list [dict get $::pin_nets $instance Y] [expr {$inversions + 1}]]
      } elseif {[string match SDF* $cell] && $pin eq "SI"} {
        lappend stops [list flop $instance $inversions]
      } elseif {$cell eq $::block_module && [regexp {^scan_in\[(\d+)\]$} $pin -> block_chain]} {
        lappend stops [list block $instance $inversions $block_chain]
      }
    }
  }
  return $stops
}

set failed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set inversions 0
  set path {}
  set visited [dict create]
  while 1 {
    set stops [next_stops $net $chain]
    if {[llength $stops] != 1} {
      puts stderr "chain $chain: [llength $stops] ways on from $net after $length flops"
      set failed 1
      break
    }
    lassign [lindex $stops 0] kind object through block_chain
    incr inversions $through
    if {$kind eq "port"} break
    if {$kind eq "flop"} {
      # the scan flops have only QN
      incr length
      incr inversions
      set net [dict get $pin_nets $object QN]
    } else {
      lassign [dict get $block_chains $block_chain] block_length block_inversions
      incr length $block_length
      incr inversions $block_inversions
      lappend path "$object:$block_chain"
      set net [dict get $pin_nets $object "scan_out\[$block_chain\]"]
    }
    if {[dict exists $visited $net]} {
      puts stderr "chain $chain: loops at $net"
      set failed 1
      break
    }
    dict set visited $net 1
  }
  if {[llength $path]} {
    puts "chain $chain length $length inversions $inversions through [join $path]"
  } else {
    puts "chain $chain length $length inversions $inversions"
  }
}
exit $failed
