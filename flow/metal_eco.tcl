# Change in metal only on the routed database of release 1.3, from an edit list

source flow/setup.tcl
source flow/settings_metal.tcl
set_routing_layers -signal $metal_eco_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set out [file rootname $::env(FLOW_OUT)]

# Cells and places before the change, to compare after it
set start {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# Edits: the edit list calls these and nothing else that changes the database
set touched_nets {}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal ECO: no instance $name"
  }
  return $inst
}
proc find_term {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal ECO: $inst_name has no pin $pin"
  }
  return $iterm
}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}
# A spare taken into use may be changed; its tie net stays marked for the others
proc take_spare {inst_name} {
  if {![string match spare_* $inst_name]} {
    error "metal ECO: $inst_name is not a spare"
  }
  [find_inst $inst_name] setDoNotTouch 0
}
proc disconnect_pin {inst_name pin} {
  set iterm [find_term $inst_name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch] && [string match spare_*_tie_net_* [$net getName]]} {
    $net setDoNotTouch 0
    touch $net
    $iterm disconnect
    $net setDoNotTouch 1
    return
  }
  touch $net
  $iterm disconnect
}
proc connect_pin {inst_name pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  set iterm [find_term $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    disconnect_pin $inst_name $pin
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

global_route -start_incremental
source $::env(FLOW_ECO_EDITS)
puts "Metal ECO: [llength $touched_nets] nets touched"

# The base layers stay: no cell added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {![dict exists $start [$inst getName]] || [dict get $start [$inst getName]] ne $now} {
    puts "Metal ECO: [$inst getName] was added, resized or moved"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start]} {
  error "metal ECO: the edits changed the base layers"
}

# Only the touched nets are routed again
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out.congestion.rpt
# The guides keep the new wires low; the router's own range stays that of the
# layout, since a lower top layer makes it route anew every net with wire above
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out.drc.rpt -verbose 1

set antenna_violations [check_antennas -report_file $out.antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after routing"
}
detailed_route -check_only -output_drc $out.drc_check.rpt -verbose 0
set channel [open $out.drc_check.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Route: $router_violations violations left by the router"
global_connect

write_db $::env(FLOW_OUT)
write_def $out.def
