# Common set-up of every stage

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

define_corners ss ff
foreach corner {ss ff} {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}

if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
}

# Behind the tree, port budgets count from the registers' mean clock arrival
if {[info exists ::env(FLOW_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
