# usage: IN=stage.odb NETLIST=out.v router -exit scripts/write_netlist.tcl
read_db $::env(IN)

# physical cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: $::env(NETLIST) from $::env(IN)"
