# Clock arrival by clock gate, at both corners, on extracted parasitics (ps): the
# registers behind each gate of the lanes and of the rest, and the tree's own
# registers, with the mean latency of each group, so that the skew between the two
# gates of a lane can be read at SS and at FF.
#   FLOW_DB, FLOW_SDC, FLOW_CLOCK_TREE as for every stage
#   FLOW_SPEF  parasitics of the database
#   FLOW_OUT   the table

source flow/setup.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
read_sdc $::env(FLOW_SDC)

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

set groups {}
dict for {corner pins} [::clock_arrival::sinks clk] {
  dict for {pin latency} $pins {
    set name [get_full_name $pin]
    regexp {^(.*)/([^/]+)$} $name -> inst_name term
    set source [clock_source [[$block findInst $inst_name] findITerm $term]]
    dict lappend groups $source $corner $latency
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
