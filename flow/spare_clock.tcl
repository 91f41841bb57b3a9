# Clock arrival of the spare flops against the registers on their leaf nets (ps)

source flow/setup.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
read_sdc $::env(FLOW_SDC)

# Late arrival at SS and early at FF, as setup and hold see them
proc arrivals {inst} {
  set pin [get_pins [get_full_name $inst]/CLK]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# Registers on a leaf net; for a spare island's own buffer, those on the leaf that
# feeds it
proc registers_on {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ![string match spare_* [$inst getName]] && ![string match ICG* $master] \
      && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  return $registers
}
proc leaf_registers {net} {
  set registers [registers_on $net]
  if {[llength $registers]} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [registers_on [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return {}
}

# Mean arrival of every register of each clock, for flops whose leaf feeds clock
# gates alone
set clock_means {}
foreach clock {clk ring_clk} {
  set sum_late 0.0
  set sum_early 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$block findInst [file dirname [get_full_name $pin]]]
    if {$inst eq "NULL" || [string match spare_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]] \
      || ![[$inst getMaster] isSequential] || [get_name [get_property $pin clocks]] ne $clock} continue
    set sum_late [expr {$sum_late + [get_property $pin arrival_max_rise]}]
    set sum_early [expr {$sum_early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  dict set clock_means $clock [list [expr {$sum_late / $count}] [expr {$sum_early / $count}]]
}

# Each spare flop against the registers on its leaf net
set channel [open $::env(FLOW_OUT) w]
puts $channel [format "%-28s %-8s %5s %8s %8s %8s %8s" flop clock leaf ss ss_delta ff ff_delta]
set on_gates 0
set worst_late 0.0
set worst_early 0.0
set flops 0
foreach inst [get_cells spare_*flop*] {
  set name [get_full_name $inst]
  set clock [get_name [get_property [get_pins $name/CLK] clocks]]
  set net [[[$block findInst $name] findITerm CLK] getNet]
  lassign [arrivals $inst] late early
  set sum_late 0.0
  set sum_early 0.0
  set near 0
  foreach register [leaf_registers $net] {
    lassign [arrivals [get_cells [$register getName]]] other_late other_early
    set sum_late [expr {$sum_late + $other_late}]
    set sum_early [expr {$sum_early + $other_early}]
    incr near
  }
  if {$near == 0} {
    lassign [dict get $clock_means $clock] mean_late mean_early
    set delta_late [expr {$late - $mean_late}]
    set delta_early [expr {$early - $mean_early}]
    set near gates
  } else {
    set delta_late [expr {$late - $sum_late / $near}]
    set delta_early [expr {$early - $sum_early / $near}]
  }
  set worst_late [expr {max($worst_late, abs($delta_late))}]
  set worst_early [expr {max($worst_early, abs($delta_early))}]
  if {$near eq "gates"} {
    incr on_gates
  }
  puts $channel [format "%-28s %-8s %5s %8.1f %+8.1f %8.1f %+8.1f" $name $clock $near $late $delta_late $early $delta_early]
  incr flops
}
close $channel
puts [format "Spare clocks: %d flops, arrival within %.1f ps at SS and %.1f ps at FF of the mean of the registers on their leaf nets; %d on leaves of clock gates alone, against the mean of all registers" \
  $flops $worst_late $worst_early $on_gates]
