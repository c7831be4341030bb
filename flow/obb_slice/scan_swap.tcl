set macro_masters {fakeram_256x128}
source flow/common.tcl
load_design obb_slice $::env(IN) $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Every register becomes the scan flop of the same size and Vt. Both keep QN as the inverse of the
# stored bit, so the data path is unchanged. The scan input stays open until the chains are stitched
# after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped registers swapped to scan flops"

# The clock gates' test enables were tied low in synthesis; scan_en holds them open in shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq "NULL" || $tie_net eq $scan_enable} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
}
puts "scan: $gates clock gates take scan_en"

remove_idle_ties

set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$remaining > 0} {
  error "scan: $remaining registers have no scan flop"
}
write_stage $::env(OUT)
