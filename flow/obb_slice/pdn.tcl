set macro_masters {fakeram_256x128}
source flow/common.tcl
load_design obb_slice $::env(IN) $::env(SDC)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's supply pins. With the
# M5 straps 5.4 um apart the static drop was 0.86% against 0.8%, worst at the clock buffers of the
# engine channels; at 2.7 um it was 0.24%, but the strap vias took enough of M2 to M4 that the slice
# grew by 4,000 cells. At 4.05 um each span of thin rail between two straps is a quarter shorter.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.05 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins are M4 bars across the whole macro, so M5 straps over each macro
# reach them and join the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage $::env(OUT)
