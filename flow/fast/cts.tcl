# Clock tree of the 1.25 GHz grade, and repair against it

source flow/setup.tcl
source flow/settings_fast.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $cts_wire_layer
unset_dont_use $hold_cells

# The gates of each lane side by side, at the middle of the registers that they clock.
# Where the tree parted a lane's product and accumulator clocks at the root (1.1
# layout), the pair lost the variation of the whole tree and its skew turned over
# between SS and FF; here the two clocks part only behind the gates.
proc gate_registers {gate} {
  set registers {}
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}
set lane_gate_pairs {}
foreach front [$block getInsts] {
  set name [$front getName]
  if {![string match $lane_gate_pattern $name]} continue
  set acc [$block findInst [string map [list $lane_front_gate $lane_acc_gate] $name]]
  if {$acc eq "NULL"} {
    error "no accumulator gate beside $name"
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach register [concat [gate_registers $front] [gate_registers $acc]] {
    lassign [$register getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  $front setLocation $x $y
  $acc setLocation [expr {$x + [[$front getMaster] getWidth]}] $y
  lappend lane_gate_pairs [list $front $acc]
}
detailed_placement
puts "Clock tree: [llength $lane_gate_pairs] lanes with their two gates side by side"

# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins come off the root here and go onto the
# register tree at its leaves' level once it is built.
set macro_clock_terms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_terms [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_clock_terms] macro clock pins taken off their roots"

# Spare flops, where there are any, come off their roots too and go onto the nearest
# leaf of the tree once it is built. As sinks of the tree builder they drew a deeper
# tree and a later mean clock arrival, which the port budgets count from.
set spare_clock_terms {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set iterm [$inst findITerm CLK]
  lappend spare_clock_terms [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Clock tree: [llength $spare_clock_terms] spare flops taken off their roots"

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_sink_slew $cts_sink_slew -no_inverters

# A clock of a few registers can be left without a tree; it gets one buffer
set clock_nets [lmap port $clock_ports { [$block findBTerm $port] getNet }]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend clock_nets [$output getNet]
  }
}
set index 0
foreach net $clock_nets {
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell [lindex $cts_buffers 0] -net [$net getName] \
      -buffer_name clock_tree_buffer_$index -net_name clock_tree_net_$index
    incr index
  }
}
puts "Clock tree: $index clock nets buffered after the tree"

# One leaf net for the two gates of a lane: where the tree put them on two, the
# accumulator's gate joins the net of the front gate, which stands beside it
set joined 0
foreach pair $lane_gate_pairs {
  lassign $pair front acc
  set front_net [[$front findITerm CLK] getNet]
  set acc_term [$acc findITerm CLK]
  if {[$acc_term getNet] ne $front_net} {
    $acc_term disconnect
    $acc_term connect $front_net
    incr joined
  }
}
puts "Clock tree: $joined lanes had their gates on two leaf nets, now on one"

# Leaves of a root's own tree: nets reached from it through buffers alone, never
# through a clock gate, so that a macro hung there keeps its ungated clock
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each macro gets a buffer of its own beside its clock pins, fed from the net that
# feeds its nearest leaf buffer, so it sits at the leaves' level of the tree
set pins_by_macro {}
foreach entry $macro_clock_terms {
  lassign $entry iterm root_name
  dict lappend pins_by_macro [[$iterm getInst] getName] $entry
}
set index 0
dict for {macro_name entries} $pins_by_macro {
  set macro [$block findInst $macro_name]
  set macro_box [$macro getBBox]
  lassign [lindex $entries 0] first_iterm root_name
  set pin_box [$first_iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance inf
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of the tree of $root_name for $macro_name"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - round(($macro_halo + 1.0) * $dbu)}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + round($macro_halo * $dbu)}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on a %s beside its pins, fed like %s %.1f um away" $macro_name \
    [[$best getMaster] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# Each spare flop on the leaf of its root's tree that has a register nearest to it.
# Leaves that feed clock gates alone come early, so they are passed by. The flops
# of an island far from every register share a buffer of their own, on that leaf
# beside its register, since a long leaf wire would slow that leaf's clock edges
# and a buffer fed from higher up would shift the tree's arrivals.
proc nearest_sink {sinks x y} {
  set best {}
  set best_distance inf
  foreach sink $sinks {
    lassign $sink leaf sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $leaf $sink_x $sink_y $distance]
      set best_distance $distance
    }
  }
  return $best
}
set sinks_by_root {}
set far_by_island {}
set hung 0
foreach entry $spare_clock_terms {
  lassign $entry iterm root_name
  if {![dict exists $sinks_by_root $root_name]} {
    set sinks {}
    foreach leaf [tree_leaves [$block findNet $root_name]] {
      foreach term [$leaf getITerms] {
        set sink [$term getInst]
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK" \
          && ![string match ICG* [[$sink getMaster] getName]]} {
          lappend sinks [list $leaf {*}[$sink getLocation]]
        }
      }
    }
    dict set sinks_by_root $root_name $sinks
  }
  set flop [$iterm getInst]
  set nearest [nearest_sink [dict get $sinks_by_root $root_name] {*}[$flop getLocation]]
  if {![llength $nearest]} {
    error "no leaf of the tree of $root_name for [$flop getName]"
  }
  if {[lindex $nearest 3] <= $spare_leaf_reach * $dbu} {
    $iterm connect [lindex $nearest 0]
    incr hung
  } else {
    regsub {_(ring)?flop_[0-9]+$} [$flop getName] {} island
    dict lappend far_by_island [list $island $root_name] $iterm
  }
}
set index 0
dict for {key terms} $far_by_island {
  lassign $key island root_name
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [nearest_sink [dict get $sinks_by_root $root_name] [expr {$sum_x / [llength $terms]}] \
    [expr {$sum_y / [llength $terms]}]] leaf sink_x sink_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers 0]] clock_spare_buffer_$index]
  set net [odb::dbNet_create $block clock_spare_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    $term connect $net
  }
  $buffer setLocation $sink_x $sink_y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Clock tree: $hung spare flops hung on the nearest leaves, [expr {[llength $spare_clock_terms] - $hung}] on $index buffers of their own"
global_connect
detailed_placement

# The test inputs are constant in every mode, so repairs pass their nets by. They
# still reach every scan flop and clock gate, and need buffer trees for their slew.
unset_case_analysis [get_ports $static_inputs]
estimate_parasitics -placement
repair_design

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# A buffer at every port that switches, kept through the repairs
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer} {
      $inst setDoNotTouch 1
    }
  }
}
repair_design

set reports [file rootname $::env(FLOW_OUT)]
report_cts -out_file $reports.cts.txt
report_clock_skew -digits 1 > $reports.skew.txt

# Setup at the slow corner and hold at the fast one, in one pass each. Hold repair
# keeps a setup margin, so that its buffers go on no path that is short of setup.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement

source flow/report.tcl

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
