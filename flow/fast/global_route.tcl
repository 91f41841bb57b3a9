# Global route and repair on routed estimates, for the 1.25 GHz grade

source flow/setup.tcl
source flow/settings_fast.tcl
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports [file rootname $::env(FLOW_OUT)]
global_route -congestion_report_file $reports.congestion.rpt -verbose

# Hold repair keeps a setup margin, so that its buffers go on no path that is short
# of setup
estimate_parasitics -global_routing
set unrepaired_wns [worst_slack -max -corner ss]
set unrepaired_tns [total_negative_slack -max -corner ss]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement

# Hold again on the routes of the new cells. A hold cell can be too weak for the
# wire it drives, so the slew limits are repaired after it.
global_route -congestion_report_file $reports.congestion.rpt
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
repair_design
detailed_placement
check_placement

# Ends that the guarded hold repair could not mend stop the run
set hold_misses [llength [find_timing_paths -path_delay min -corner ff -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]]
puts "Hold: $hold_misses ends miss hold at FF after repair"
if {$hold_misses > 0} {
  error "$hold_misses ends miss hold at FF after repair"
}

# Rows filled before detailed routing, so that the router sees the decap cells' metal
filler_placement $fill_cells
global_connect
check_placement
global_route -congestion_report_file $reports.congestion.rpt -verbose

set report_parasitics -global_routing
source flow/report.tcl

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
