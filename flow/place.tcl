# Placement at the real clock

source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The partial blockages that kept room at the macro pins have done their work in
# global placement; taps under them would fail the placement check
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# Setup against the ideal clock; hold waits for the clock tree
estimate_parasitics -placement
set unrepaired_wns [worst_slack -max -corner ss]
set unrepaired_tns [total_negative_slack -max -corner ss]
if {$place_repair_timing} {
  repair_timing -setup
  detailed_placement
}
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

source flow/report.tcl

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
