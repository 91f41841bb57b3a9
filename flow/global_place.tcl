# Global placement and scan chains

source flow/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog [file rootname $::env(FLOW_OUT)].v
