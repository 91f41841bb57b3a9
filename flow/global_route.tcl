# Global route and repair on routed estimates

source flow/setup.tcl
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports [file rootname $::env(FLOW_OUT)]
global_route -congestion_report_file $reports.congestion.rpt -verbose

estimate_parasitics -global_routing
set unrepaired_wns [worst_slack -max -corner ss]
set unrepaired_tns [total_negative_slack -max -corner ss]

# scan_en is a constant in both modes' case analysis, so its buffer tree shows no
# slew to the repair. The case is lifted while slew and load are repaired, since
# sign-off holds the tree to the Liberty limits all the same.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Hold again on the routes of the new cells. A hold cell can be too weak for the
# wire it drives, so the slew limits are repaired after it.
global_route -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# Rows filled before detailed routing, so that the router sees the decap cells' metal
filler_placement $fill_cells
global_connect
check_placement
global_route -congestion_report_file $reports.congestion.rpt -verbose

set report_parasitics -global_routing
source flow/report.tcl

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
