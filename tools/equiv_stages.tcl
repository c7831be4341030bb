# usage: gatesyn tools/equiv_stages.tcl LEVEL OUT_DIR THREADS STAGES_DIR
# The flow's synthesis again, with its inner stages kept as hints for eqcheck. The same inputs give
# the same netlist, so the hints match the netlist that the layout started from.
lassign $argv level out_dir threads stages_dir
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::stages_dir
}
set argv [list $level $out_dir $threads]
source tools/synth.tcl
