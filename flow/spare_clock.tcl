# Clock arrival of the spare flops against the registers around them (ps)

source flow/setup.tcl
source flow/settings_spare.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
read_sdc $::env(FLOW_SDC)

# Late arrival at SS and early at FF, as setup and hold see them
proc arrivals {inst} {
  set pin [get_pins [get_full_name $inst]/CLK]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# Registers by clock, with their places
set registers {}
foreach inst [get_cells -filter "is_sequential == 1"] {
  set name [get_full_name $inst]
  set db_inst [$block findInst $name]
  if {[string match ICG* [[$db_inst getMaster] getName]] || [string match spare_* $name]} continue
  set clock [get_property [get_pins $name/CLK] clocks]
  if {[llength $clock] != 1} continue
  lassign [$db_inst getLocation] x y
  dict lappend registers [get_name $clock] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] {*}[arrivals $inst]]
}

set channel [open $::env(FLOW_OUT) w]
puts $channel [format "%-28s %-8s %5s %8s %8s %8s %8s" flop clock near ss ss_delta ff ff_delta]
set worst_late 0.0
set worst_early 0.0
set flops 0
foreach inst [get_cells spare_*flop*] {
  set name [get_full_name $inst]
  set clock [get_name [get_property [get_pins $name/CLK] clocks]]
  lassign [[$block findInst $name] getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  lassign [arrivals $inst] late early
  set sum_late 0.0
  set sum_early 0.0
  set near 0
  foreach register [dict get $registers $clock] {
    lassign $register register_x register_y register_late register_early
    if {abs($register_x - $x) + abs($register_y - $y) > $spare_reach} continue
    set sum_late [expr {$sum_late + $register_late}]
    set sum_early [expr {$sum_early + $register_early}]
    incr near
  }
  if {$near == 0} {
    error "no register of $clock within $spare_reach um of $name"
  }
  set delta_late [expr {$late - $sum_late / $near}]
  set delta_early [expr {$early - $sum_early / $near}]
  set worst_late [expr {max($worst_late, abs($delta_late))}]
  set worst_early [expr {max($worst_early, abs($delta_early))}]
  puts $channel [format "%-28s %-8s %5d %8.1f %+8.1f %8.1f %+8.1f" $name $clock $near $late $delta_late $early $delta_early]
  incr flops
}
close $channel
puts [format "Spare clocks: %d flops, arrival within %.1f ps at SS and %.1f ps at FF of the mean of the registers within %.0f um" \
  $flops $worst_late $worst_early $spare_reach]
