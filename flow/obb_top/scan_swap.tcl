set macro_masters {fakeram7_2048x39}
source flow/common.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
load_design obb_top $::env(IN) $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Every register becomes the scan flop of the same size and Vt, with QN kept as the inverse of the
# stored bit. The scan input stays open until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  # the floorplan's regions hold registers by group, which a new instance has to join again
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped registers swapped to scan flops"

# Inferred clock gates had their test enable tied low in synthesis, and scan_en holds them open in
# shift. The divider's gate already takes scan_en from the RTL.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq $scan_enable} continue
  set driven_by_tie 0
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driven_by_tie 1
      }
    }
  }
  if {$tie_net ne "NULL" && !$driven_by_tie} {
    error "scan: clock gate [$inst getName] has its test enable on [$tie_net getName]"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
}
puts "scan: $gates clock gates take scan_en"

remove_idle_ties

# The reset synchronizers keep their asynchronous flops, which have no scan twin, and stay off the
# chains. test_mode bypasses them in shift.
set unscanned {}
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  if {![string match u_clock_reset.* [$inst getName]] || ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    error "scan: register [$inst getName] has no scan flop"
  }
  lappend unscanned [$inst getName]
}
puts "scan: [llength $unscanned] synchronizer flops stay off the chains"

write_stage $::env(OUT)
write_def $::env(DEF)
