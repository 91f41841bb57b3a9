# Detailed route

source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports [file rootname $::env(FLOW_OUT)]
global_route -guide_file $reports.guide

# M8 and M9 carry the supply alone
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports.drc.rpt -verbose 1

# The kit has no antenna rules today; a count above zero stops here
set antenna_violations [check_antennas -report_file $reports.antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after routing"
}

# Markers as the router's own checker finds them afresh
detailed_route -check_only -output_drc $reports.drc_check.rpt -verbose 0
set channel [open $reports.drc_check.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Route: $router_violations violations left by the router"
global_connect

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
