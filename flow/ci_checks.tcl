# Checks on the globally placed design, in one mode

source flow/setup.tcl
set failures {}

# Every endpoint constrained, every register clocked
set report [file rootname $::env(FLOW_OUT)].setup.txt
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[string match "Warning:*" $line]} {
    lappend failures "check_setup: $line"
  }
}
close $channel

# Macros: placed and fixed, inside the core, on the grid, apart, and out of the keep-out
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keepouts [$blockage getBBox]
  }
}
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach keepout $keepouts {
    if {[overlap $box $keepout]} { lappend failures "macro $name is in the keep-out" }
  }
  foreach other $macros {
    if {[overlap $box [$other getBBox]]} { lappend failures "macro $name overlaps [$other getName]" }
  }
  lappend macros $inst
}

# Every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells are not on their rows yet, so the grid is checked alone
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# scan_en reaches every scan flop, so it needs a buffer tree
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$scan_enable_loads > $scan_enable_fanout} {
  lappend failures "scan_en drives $scan_enable_loads pins without buffers"
}

set channel [open $::env(FLOW_OUT) w]
foreach failure $failures {
  puts $channel "FAIL $failure"
}
close $channel
if {[llength $failures]} {
  puts "CI checks failed ([llength $failures]): [join [lrange $failures 0 9] "\n"]"
  exit 1
}
puts "CI checks passed"
