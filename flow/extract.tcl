# Parasitics of a written layout, read back from its DEF in a session of its own, so that the wires
# are reduced as the sign-off reduces them.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(MACRO_LEFS) :] {
  read_lef $lef
}
read_def $::env(DEF)

# The technology LEF gives the cut layers no resistance, and the extraction then counts every via
# as a short. The kit's values (its setRC.tcl, in kilohms) are set on the cut layers, as the sign-off
# counts them (its timing notes: via resistance as for its drop analysis, the kit's). Without them
# the clock trunk of r60 read 17 ps earlier at SS than the sign-off's extraction of the same layout.
set cuts 0
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> cut kilohms]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      error "extract: no cut layer $cut"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "extract: no via resistance in $platform/setRC.tcl"
}
puts "extract: $cuts cut layers take the kit's via resistance"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
