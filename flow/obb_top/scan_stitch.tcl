# The scan flops are chained by location. They are cut into equal strips from west to east, and
# each strip is walked north along its west half and back south along its east half, so every chain
# starts and ends near the scan pins on the south edge. Each half turns at the end of every row band
# to keep the hops short across the wide south band.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band_height [expr {round(5.4 * $dbu)}]

proc serpentine {flops northward} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $::band_height}] $flop
  }
  set order {}
  set eastward 1
  set keys [lsort -integer [dict keys $bands]]
  if {!$northward} {
    set keys [lreverse $keys]
  }
  foreach band $keys {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] [serpentine [lrange $strip $half end] 0]]

  set port_bit [expr {$scan_first_chain + $chain}]
  set scan_input [$block findNet "scan_in\[$port_bit\]"]
  if {$scan_input eq "NULL"} {
    error "scan: no net for scan_in\[$port_bit\]"
  }
  set previous $scan_input
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the chain's last QN drives scan_out in place of the RTL's constant
  set port [$block findBTerm "scan_out\[$port_bit\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]] && ![string match *BUF* [[$driver getMaster] getName]]} {
      error "scan: scan_out\[$port_bit\] is driven by [$driver getName], not a constant"
    }
    odb::dbInst_destroy $driver
  }
  $port disconnect
  $port connect $previous
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $port_bit has [llength $order] flops"
  set start $end
}
remove_idle_ties
