# the scan-out port buffers' master, and a legal free site on the row that holds a pin's centre,
# as near the pin as the fixed cells (taps, macro halos) allow
set scan_out_master BUFx4_ASAP7_75t_R
proc place_beside_pin {inst port} {
  set block [ord::get_db_block]
  set box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} continue
    set site_width [[$row getSite] getWidth]
    set row_y [$row_box yMin]
    set sites [$row getSiteCount]
    set origin [$row_box xMin]
    # walk from the row end nearer the pin
    if {abs($pin_x - [$row_box xMin]) <= abs($pin_x - [$row_box xMax])} {
      set first 0; set step 1
    } else {
      set first [expr {$sites - $width / $site_width}]; set step -1
    }
    for {set n $first} {$n >= 0 && $n * $site_width + $width <= [$row_box xMax] - $origin} {incr n $step} {
      set x [expr {$origin + $n * $site_width}]
      set free 1
      foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x + $width && [$other_box xMax] > $x &&
            [$other_box yMin] < $row_y + $height && [$other_box yMax] > $row_y} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        return
      }
    }
    error "scan: no free site beside [$port getName]"
  }
  error "scan: no row beside [$port getName]"
}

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
  # A port buffer fixed on the row beside the pin drives the pin, so the top's wire beyond it is not
  # left to the chain's last flop, which stands at its band's height; the wire from that flop to
  # the buffer stays inside the slice, where repair sees it.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_master] scan_out_buffer_$chain]
  set driven [odb::dbNet_create $block scan_out_drive_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $driven
  $port connect $driven
  place_beside_pin $buffer $port
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $chain has [llength $order] flops"
  set start $end
}
remove_idle_ties
