# Clock arrival of the registers behind each clock gate, at SS and FF, on extracted parasitics (ps)

source flow/setup.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The clock gate (or port) that a register's clock comes through, past buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} { return [[lindex [$net getBTerms] 0] getName] }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return unknown
}

# Arrival of the clock's rising edge at a pin, midway between early and late
proc rise_arrival {pin corner clock} {
  set name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  expr {($early + $late) / 2 - $rise}
}

# Rising-edge registers of clk and the macros it clocks, less clock gates and dividers
set clock [get_clocks clk]
set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  if {1 ni [lmap output $outputs { sta::is_clock $output }]} { lappend sinks $pin }
}

set groups {}
foreach pin $sinks {
  set source [clock_source [sta::sta_to_db_pin $pin]]
  foreach corner {ss ff} {
    set latency [rise_arrival $pin $corner $clock]
    if {$latency ne ""} { dict lappend groups $source $corner $latency }
  }
}

set channel [open $::env(FLOW_OUT) w]
puts $channel [format "%-48s %9s %8s %8s %8s %8s" gate registers ss_mean ss_spread ff_mean ff_spread]
foreach source [lsort -dictionary [dict keys $groups]] {
  set by_corner {}
  foreach {corner latency} [dict get $groups $source] {
    dict lappend by_corner $corner $latency
  }
  set figures {}
  foreach corner {ss ff} {
    set values [dict get $by_corner $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    lappend figures $mean $spread
  }
  puts $channel [format "%-48s %9d %8.1f %8.1f %8.1f %8.1f" $source [llength [dict get $by_corner ss]] {*}$figures]
}
close $channel
puts "Gate skew: [file tail $::env(FLOW_OUT)]"
