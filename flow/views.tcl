# Hand-off views of the routed block at one corner: timing model and parasitics,
# and at the slow corner also the abstract, the netlist and the constraints as read

source flow/settings.tcl
set corner $::env(FLOW_VIEW_CORNER)
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# One corner a session, or the fast model takes the slow clock-to-output
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Another mode's constraints only, as read
if {[info exists ::env(FLOW_VIEW_SDC)]} {
  write_sdc $out/$::env(FLOW_VIEW_SDC)
  exit
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/sce_$corner.spef
write_timing_model -library_name sce_$corner $out/sce_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/sce.lef
  write_verilog $out/sce.v
  write_sdc $out/sce_func.sdc
}
