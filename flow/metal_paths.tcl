# Worst setup and hold slack through each spare that a change in metal took (ps)

source flow/setup.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
read_sdc $::env(FLOW_SDC)

set channel [open $::env(FLOW_USED)]
set used [split [string trim [read $channel]] "\n"]
close $channel

proc worst_slack {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

set channel [open $::env(FLOW_OUT) w]
puts $channel [format "%-28s %9s %9s %9s %9s  %s" spare setup_ss setup_ff hold_ss hold_ff "worst setup end at SS"]
set count 0
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal paths: no spare $name"
  }
  set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
  lassign [worst_slack $output max ss] setup_ss end
  lassign [worst_slack $output max ff] setup_ff
  lassign [worst_slack $output min ss] hold_ss
  lassign [worst_slack $output min ff] hold_ff
  if {$setup_ss eq ""} {
    error "metal paths: no timed path through $name"
  }
  puts $channel [format "%-28s %9s %9s %9s %9s  %s" $name $setup_ss $setup_ff $hold_ss $hold_ff $end]
  incr count
}
close $channel
puts "Metal paths: $count spares, [file tail $::env(FLOW_OUT)]"
