# Netlist for the equivalence check

source flow/setup.tcl

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(FLOW_OUT)
