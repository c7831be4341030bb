# Chains by location: the scan flops are cut into equal bands by height, and each band is walked
# east from the spine edge along its lower half and back west along its upper half, so every chain
# starts and ends near the pins.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [concat $outward $back]

  set scan_input [$block findNet "scan_in\[$chain\]"]
  if {$scan_input eq "NULL"} {
    error "scan: no net for scan_in\[$chain\]"
  }
  set previous $scan_input
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the chain's last QN drives scan_out in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]] && ![string match *BUF* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie"
    }
    odb::dbInst_destroy $tie
  }
  $port disconnect
  $port connect $previous
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $chain has [llength $order] flops"
  set start $end
}
remove_idle_ties
