# Supply bumps for the IR-drop model

source flow/setup.tcl

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# M9 straps of each net, as {x0 x1 y0 y1}
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [lmap value [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] { expr {$value / double($dbu)} }]
    }
  }
}

# Feed points along the middle of each strap that a pad covers
set half [expr {$bump_size / 2}]
set out [open $::env(FLOW_OUT) w]
puts $out "\[power\]"
foreach net {VDD VSS} shift {0 0.5} {
  set points {}
  set pads 0
  for {set column -10} {$column <= 10} {incr column} {
    for {set row -10} {$row <= 10} {incr row} {
      set x [expr {$die_width / 2 + ($column + $shift) * $bump_pitch}]
      set y [expr {$die_height / 2 + ($row + $shift) * $bump_pitch}]
      if {$x - $half < 0 || $x + $half > $die_width || $y - $half < 0 || $y + $half > $die_height} continue
      if {$x + $half > $keepout_x0 && $x - $half < $keepout_x1 && $y + $half > $keepout_y0 && $y - $half < $keepout_y1} continue
      incr pads
      foreach strap [dict get $straps $net] {
        lassign $strap x0 x1 y0 y1
        set middle [expr {($y0 + $y1) / 2}]
        if {$middle < $y - $half || $middle > $y + $half || $x < $x0 || $x > $x1} continue
        foreach offset [list [expr {-$half / 2}] 0 [expr {$half / 2}]] {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $offset}] $middle]
        }
      }
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
  puts "Bumps: $pads pads and [llength $points] feed points on $net"
}
close $out
