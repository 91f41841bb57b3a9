# Final database, netlist and checks of the routed design

source flow/setup.tcl

global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set out [file rootname $::env(FLOW_OUT)]
write_db $::env(FLOW_OUT)
write_def $out.def
write_verilog $out.v
