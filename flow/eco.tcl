# Functional ECO on the routed database: the patched registers and their cones from
# the edit list, the dead gates swept, the new cells placed around locked ones, and
# the touched nets routed again

source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set out [file rootname $::env(FLOW_OUT)]
set db [ord::get_db]

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
proc plain {name} {
  string map {\\ {}} $name
}
proc register_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [plain $name] {} name
  return $name
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The 1.0 cells stay where they are
remove_fillers
set start_status {}
set start_place {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    dict set registers [register_name [$inst getName]] $inst
  }
}
global_route -start_incremental

# Edits
set new_insts {}
set touched_nets {}
set swept_nets {}
set scan_enable_net [[$block findBTerm scan_en] getNet]
set ties 0

proc eco_register {name master} {
  regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> function flavour
  set twin [$::db findMaster [dict get $::scan_twins $function]_$flavour]
  set inst [odb::dbInst_create $::block $twin [escaped $name]]
  [$inst findITerm SE] connect $::scan_enable_net
  dict set ::registers [register_name $name] $inst
  lappend ::new_insts $inst
}
proc eco_cell {name master} {
  lappend ::new_insts [odb::dbInst_create $::block [$::db findMaster $master] $name]
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}

# A net of the patched netlist, as the layout has it
proc resolve {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
    }
    register {
      set iterm [[dict get $::registers $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [escaped $name]_q]
        $iterm connect $net
      }
    }
    pin {
      set net [[[$::block findInst [escaped $name]] findITerm $pin] getNet]
    }
    port {
      set net [[$::block findBTerm [escaped $name]] getNet]
    }
    const {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$::ties]
      set net [odb::dbNet_create $::block eco_tie_net_$::ties]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::new_insts $tie
      incr ::ties
    }
  }
  if {$net eq "NULL"} {
    error "ECO: $reference is not in the layout"
  }
  dict set ::touched_nets [$net getName] 1
  return $net
}
proc eco_connect {inst_name pin reference} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  $iterm connect [resolve $reference]
}
proc eco_register_input {name pin reference} {
  set iterm [[dict get $::registers $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::swept_nets [$old getName] 1
    dict set ::touched_nets [$old getName] 1
  }
  $iterm connect [resolve $reference]
}
set clock_peers {}
proc eco_clock {name peers} {
  dict set ::clock_peers $name $peers
}
source $::env(FLOW_ECO_EDITS)
puts "ECO: [llength $new_insts] cells added, [dict size $clock_peers] of them registers"

# Sweep: cells whose outputs no longer drive anything, back through their inputs
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}
}
set removed {}
set queue [dict keys $swept_nets]
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  if {$driver ne "" && [is_logic $driver]} {
    set outputs_used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set other [$iterm getNet]
        if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} { set outputs_used 1 }
      }
    }
    if {$outputs_used} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
        lappend queue [$input getName]
        dict set touched_nets [$input getName] 1
      }
    }
    lappend removed [plain [$driver getName]]
    odb::dbInst_destroy $driver
  }
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $net_name
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed] cells swept"

# Start places: each new cell at the mean of the pins that it connects to, the new
# ones taken where the last round put them
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set anchor_x 0
set anchor_y 0
set anchors 0
set position {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getPlacementStatus] ne "NONE"} {
        lassign [centre $other_inst] x y
        set anchor_x [expr {$anchor_x + $x}]
        set anchor_y [expr {$anchor_y + $y}]
        incr anchors
      }
    }
  }
}
set anchor [list [expr {$anchor_x / max($anchors, 1)}] [expr {$anchor_y / max($anchors, 1)}]]
foreach inst $new_insts {
  dict set position [$inst getName] $anchor
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $position [$other_inst getName]]} {
          lassign [dict get $position [$other_inst getName]] x y
        } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
          lassign [centre $other_inst] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legal places for the new cells alone
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
set displacement 0.0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [centre $inst] placed_x placed_y
  set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
puts [format "ECO: largest move in legalisation %.1f um" $displacement]

# Clock: each new register on the leaf net of a near peer from the patched netlist.
# A leaf takes at most two new sinks, so that its latency, and the slack of the 1.0
# paths that start or end on it, moves by little.
set leaf_added {}
dict for {name peers} $clock_peers {
  set inst [dict get $registers $name]
  lassign [centre $inst] x y
  set candidates {}
  foreach peer $peers {
    if {![dict exists $registers $peer]} continue
    lassign [centre [dict get $registers $peer]] peer_x peer_y
    lappend candidates [list [expr {abs($peer_x - $x) + abs($peer_y - $y)}] [dict get $registers $peer]]
  }
  set clock_net ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    if {![dict exists $leaf_added [$net getName]] || [dict get $leaf_added [$net getName]] < 2} {
      set clock_net $net
      break
    }
  }
  if {$clock_net eq ""} {
    error "ECO: no clock leaf left for $name"
  }
  dict incr leaf_added [$clock_net getName]
  [$inst findITerm CLK] connect $clock_net
  dict set touched_nets [$clock_net getName] 1
}
puts "ECO: new registers on [dict size $leaf_added] clock leaves"

# Scan: the new registers as one segment of the chain that passes nearest to them,
# put in ahead of the nearest flop's successor
set chains {}
set channel [open $::env(FLOW_SCAN_CHAINS)]
foreach line [split [string trim [read $channel]] "\n"] {
  regexp {^(\S+) (.*)$} $line -> chain name
  dict lappend chains $chain $name
}
close $channel
set new_registers [lmap name [dict keys $clock_peers] { dict get $registers $name }]
set group_x 0
set group_y 0
foreach inst $new_registers {
  lassign [centre $inst] x y
  set group_x [expr {$group_x + $x / [llength $new_registers]}]
  set group_y [expr {$group_y + $y / [llength $new_registers]}]
}
set best_distance inf
dict for {chain names} $chains {
  if {$chain == $scan_ring_chain} continue
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    lassign [centre [$block findInst [lindex $names $index]]] x y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set insert_chain $chain
      set insert_index $index
    }
  }
}
set chain_names [dict get $chains $insert_chain]
set successor [$block findInst [lindex $chain_names [expr {$insert_index + 1}]]]
lassign [centre [$block findInst [lindex $chain_names $insert_index]]] x y
set order {}
set left $new_registers
while {[llength $left]} {
  set best_distance inf
  foreach inst $left {
    lassign [centre $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set next $inst
    }
  }
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  lassign [centre $next] x y
}
set successor_input [$successor findITerm SI]
set net [$successor_input getNet]
$successor_input disconnect
dict set touched_nets [$net getName] 1
foreach inst $order {
  [$inst findITerm SI] connect $net
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    [$inst findITerm QN] connect $net
  }
  dict set touched_nets [$net getName] 1
}
$successor_input connect $net
set chain_names [linsert $chain_names [expr {$insert_index + 1}] {*}[lmap inst $order { $inst getName }]]
dict set chains $insert_chain $chain_names
set channel [open $::env(FLOW_SCAN_REPORT) w]
dict for {chain names} $chains {
  foreach name $names {
    puts $channel "$chain $name"
  }
}
close $channel
puts "Scan: [llength $order] registers put into chain $insert_chain ahead of [$successor getName]"

# A 1.0 cell that moved, by stage
proc report_moved {stage} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_place $name] && [lrange [dict get $::start_place $name] 0 1] ne [$inst getLocation]} {
      lappend moved [plain $name]
    }
  }
  puts "ECO: [llength $moved] cells of 1.0 moved after $stage [lrange $moved 0 9]"
}
report_moved "the first legalisation"

# Global routes of the touched nets, with their wires taken off
set rerouted 0
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: wires taken off $rerouted nets"
global_route -end_incremental -congestion_report_file $out.congestion.rpt

# Setup and hold on global routes. The 1.0 cells and nets are held as they are, but
# for nets that reach a new cell. Hold is repaired to 15 ps, above the 5.8 ps of the
# 1.0 sign-off, rather than to the 25 ps of the flow, which would buffer most new
# register-to-register paths for a margin that only the SRAM inputs need.
set eco_hold_margin 15
estimate_parasitics -global_routing
puts [format "ECO: routed estimate before repair: setup %.1f ps at ss, hold %.1f ps at ff" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
global_route -start_incremental
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_insts {
  unset_dont_touch [get_cells [escaped [plain [$inst getName]]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      unset_dont_touch [get_nets [escaped [plain [$net getName]]]]
    }
  }
}
unset_dont_use $hold_cells
repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Repair cells named as the ECO's own, so that the frozen comparison can list them
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
    $inst rename eco_repair_$repair_cells
    lappend new_insts $inst
    incr repair_cells
  }
}
puts "ECO: $repair_cells cells added by repair"

# Resized and added cells legalised again around the locked 1.0 cells. The repair
# shifts a few 1.0 cells aside to make room, which the ECO must not do: they go back.
report_moved "the repair"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name]} {
    lassign [dict get $start_place $name] start_x start_y
    if {[list $start_x $start_y] ne [$inst getLocation]} {
      $inst setLocation $start_x $start_y
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
report_moved "the second legalisation"
filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental -congestion_report_file $out.congestion.rpt
estimate_parasitics -global_routing
puts [format "ECO: routed estimate after repair: setup %.1f ps at ss, hold %.1f ps at ff" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# No 1.0 cell may have moved or changed
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name]
      && [dict get $start_place $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed "[plain $name] [dict get $start_place $name] -> [$inst getLocation] [[$inst getMaster] getName]"
  }
}
puts "ECO: [llength $changed] cells of 1.0 moved or changed[expr {[llength $changed] ? ": [join $changed {, }]" : ""}]"
if {[llength $changed]} {
  error "ECO: 1.0 cells moved or changed"
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out.drc.rpt -verbose 1

set antenna_violations [check_antennas -report_file $out.antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after the ECO's routing"
}
detailed_route -check_only -output_drc $out.drc_check.rpt -verbose 0
set channel [open $out.drc_check.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Route: $router_violations violations left by the router"
global_connect

set channel [open $out.cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    puts $channel "added [plain [$inst getName]]"
  }
}
foreach name $removed {
  puts $channel "removed $name"
}
close $channel
write_db $::env(FLOW_OUT)
write_def $out.def
