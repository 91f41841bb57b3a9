# Spare cells in islands, on the placed design

source flow/setup.tcl
source flow/settings_spare.tcl

proc um {value} {
  expr {$value / double($::dbu)}
}
proc plain_name {name} {
  string map {\\ ""} $name
}

# Free row area: on a row, and clear of every macro by the margin
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {round(([um [$box yMin]] - $core_y0) / $row_height)}] [list [um [$box xMin]] [um [$box xMax]]]
}
proc macro_boxes {margin} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
      [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
  }
  return $boxes
}
set grid_blocked [macro_boxes $spare_macro_margin]
proc is_free {x y blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  set index [expr {int(floor(($y - $::core_y0) / $::row_height))}]
  if {![dict exists $::row_spans $index]} {
    return 0
  }
  foreach span [dict get $::row_spans $index] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Free sample point nearest a point, within a square window
proc nearest_free {x y window blocked} {
  set step $::spare_sample_step
  set origin_x [expr {$::core_x0 + (floor(($x - $::core_x0) / $step) + 0.5) * $step}]
  set origin_y [expr {$::core_y0 + (floor(($y - $::core_y0) / $step) + 0.5) * $step}]
  set reach [expr {int($window / $step)}]
  set best {}
  set best_distance inf
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      set sample_x [expr {$origin_x + $i * $step}]
      set sample_y [expr {$origin_y + $j * $step}]
      set distance [expr {hypot($sample_x - $x, $sample_y - $y)}]
      if {$distance >= $best_distance || ![is_free $sample_x $sample_y $blocked]} continue
      set best [list $sample_x $sample_y]
      set best_distance $distance
    }
  }
  return $best
}

# Registers by clock, traced back through clock gates and buffers to the port
set clock_of_net {}
proc net_clock {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $::clock_of_net $name]} {
    return [dict get $::clock_of_net $name]
  }
  set clock ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock [$bterm getName]
    }
  }
  if {$clock eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input {CLK A} {
        set term [$driver findITerm $input]
        if {$term ne "NULL"} {
          set clock [net_clock [$term getNet]]
          break
        }
      }
    }
  }
  dict set ::clock_of_net $name $clock
  return $clock
}
set registers {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [string match ICG* [$master getName]]} continue
  set clock [net_clock [$clock_term getNet]]
  if {$clock in {clk ring_clk}} {
    lassign [$inst getLocation] x y
    dict lappend registers $clock [list [plain_name [$inst getName]] [um $x] [um $y]]
  }
}
puts "Spares: [llength [dict get $registers clk]] registers of clk, [llength [dict get $registers ring_clk]] of ring_clk"

# Grid islands at the free point nearest each tile's centre
set islands {}
set samples [expr {round($spare_pitch / $spare_sample_step)}]
for {set column 0} {$core_x0 + $column * $spare_pitch < $core_x1} {incr column} {
  for {set row 0} {$core_y0 + $row * $spare_pitch < $core_y1} {incr row} {
    set tile_x0 [expr {$core_x0 + $column * $spare_pitch}]
    set tile_y0 [expr {$core_y0 + $row * $spare_pitch}]
    set centre_x [expr {$tile_x0 + $spare_pitch / 2}]
    set centre_y [expr {$tile_y0 + $spare_pitch / 2}]
    set free 0
    set best {}
    set best_distance inf
    for {set i 0} {$i < $samples} {incr i} {
      set x [expr {$tile_x0 + ($i + 0.5) * $spare_sample_step}]
      for {set j 0} {$j < $samples} {incr j} {
        set y [expr {$tile_y0 + ($j + 0.5) * $spare_sample_step}]
        if {![is_free $x $y $grid_blocked]} continue
        incr free
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $best_distance} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$free >= $spare_free_share * $samples * $samples} {
      lappend islands [list [format "g%02d_%02d" $column $row] grid clk {*}$best $spare_grid_mix]
    }
  }
}
set grid_islands [llength $islands]

# Unit islands at the unit's register nearest the centroid of its registers, or of
# each cluster of them; the test ports' island at the free point nearest their pins
proc nearest_to {points x y} {
  set best {}
  set best_distance inf
  foreach point $points {
    set distance [expr {hypot([lindex $point 1] - $x, [lindex $point 2] - $y)}]
    if {$distance < $best_distance} {
      set best [lrange $point 1 2]
      set best_distance $distance
    }
  }
  return $best
}
proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Clusters by Lloyd's iterations from evenly spaced registers in name order
proc clusters {points count} {
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $points [expr {$index * [llength $points] / $count}]] 1 2]
  }
  for {set iteration 0} {$iteration < 30} {incr iteration} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point name x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set index 0
    foreach group $members {
      if {[llength $group]} {
        lset centres $index [centroid $group]
      }
      incr index
    }
  }
  set targets {}
  foreach group $members centre $centres {
    if {[llength $group]} {
      lappend targets [nearest_to $group {*}$centre]
    }
  }
  return $targets
}

foreach {unit clock patterns per_island mix} $spare_units {
  if {$clock eq "pins"} {
    set pins {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set box [$bterm getBBox]
          lappend pins [list [$bterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
          break
        }
      }
    }
    if {![llength $pins]} {
      error "no pins for the spare island $unit"
    }
    set target [nearest_free {*}[centroid $pins] $spare_pitch $grid_blocked]
    lappend islands [list $unit unit clk {*}$target $mix]
    continue
  }
  set points {}
  foreach register [lsort -index 0 [dict get $registers $clock]] {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $register 0]]} {
        lappend points $register
        break
      }
    }
  }
  if {![llength $points]} {
    error "no registers for the spare island $unit"
  }
  if {$per_island == 0} {
    lappend islands [list $unit unit $clock {*}[nearest_to $points {*}[centroid $points]] $mix]
    continue
  }
  set count [expr {max(1, round([llength $points] / double($per_island)))}]
  set index 0
  foreach target [clusters $points $count] {
    lappend islands [list $unit$index unit $clock {*}$target $mix]
    incr index
  }
}

# Islands on registers of clk that no island with every kind of the grid mix reaches
# yet. They may stand in the channels between macros, clear of the macros' halos.
proc has_kinds {mix kinds} {
  foreach {kind count} $kinds {
    if {![dict exists $mix $kind]} {
      return 0
    }
  }
  return 1
}
set cover_blocked [macro_boxes $macro_halo]
set cover 0
foreach register [lsort -index 0 [dict get $registers clk]] {
  lassign $register name x y
  set reached 0
  foreach island $islands {
    if {![has_kinds [lindex $island 5] $spare_grid_mix]} continue
    if {abs([lindex $island 3] - $x) + abs([lindex $island 4] - $y) <= $spare_cover_reach} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    set target [nearest_free $x $y $spare_cover_reach $cover_blocked]
    if {![llength $target]} {
      error "no free row area within reach of register $name"
    }
    lappend islands [list [format "c%02d" $cover] cover clk {*}$target $spare_grid_mix]
    incr cover
  }
}

# Islands with flops of ring_clk on its registers that none reaches yet
set ring_cover 0
foreach register [lsort -index 0 [dict get $registers ring_clk]] {
  lassign $register name x y
  set reached 0
  foreach island $islands {
    if {![dict exists [lindex $island 5] ringflop]} continue
    if {abs([lindex $island 3] - $x) + abs([lindex $island 4] - $y) <= $spare_cover_reach} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    set target [nearest_free $x $y $spare_cover_reach $cover_blocked]
    if {![llength $target]} {
      error "no free row area within reach of register $name"
    }
    lappend islands [list [format "r%02d" $ring_cover] cover ring_clk {*}$target $spare_ring_cover_mix]
    incr ring_cover
  }
}

# Cells of each island in a short run on its rows, inputs on the island's ties
set clock_nets [dict create clk [[$block findBTerm clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]
set db [ord::get_db]
set spares {}
set report [open [file rootname $::env(FLOW_OUT)].spares.txt w]
puts $report "island kind x_um y_um cells"
foreach island $islands {
  lassign $island name kind clock target_x target_y mix
  set cells {}
  set ties {}
  set inputs 0
  foreach {cell_kind count} $mix {
    set master [$db findMaster [dict get $spare_masters $cell_kind]]
    if {$master eq "NULL"} {
      error "no master [dict get $spare_masters $cell_kind] for spare kind $cell_kind"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_${cell_kind}_$index]
      if {$cell_kind eq "tie"} {
        set net [odb::dbNet_create $block spare_${name}_tie_net_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        lappend ties $net
      } else {
        lappend cells [list $inst $cell_kind]
      }
    }
  }
  foreach entry $cells {
    lassign $entry inst cell_kind
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [dict get $clock_nets [expr {$cell_kind eq "ringflop" ? "ring_clk" : "clk"}]]
        continue
      }
      $iterm connect [lindex $ties [expr {$inputs / $spare_tie_fanout}]]
      incr inputs
    }
  }
  if {$inputs > [llength $ties] * $spare_tie_fanout} {
    error "spare island $name has $inputs inputs for [llength $ties] ties"
  }

  # Two rows of cells from the target, ties first
  set x [expr {round($target_x * $dbu)}]
  set y [expr {round($target_y * $dbu)}]
  set placed [concat [lmap net $ties { [lindex [$net getITerms] 0] getInst }] [lmap entry $cells { lindex $entry 0 }]]
  set half [expr {([llength $placed] + 1) / 2}]
  set offsets {0 0}
  set count 0
  foreach inst $placed {
    set position [expr {[incr count] > $half}]
    $inst setLocation [expr {$x + [lindex $offsets $position]}] [expr {$y + $position * round($row_height * $dbu)}]
    $inst setPlacementStatus PLACED
    lset offsets $position [expr {[lindex $offsets $position] + [[$inst getMaster] getWidth]}]
    lappend spares $inst
  }
  puts $report [format "%s %s %.2f %.2f %d" $name $kind $target_x $target_y [llength $placed]]
}
close $report
global_connect
puts "Spares: $grid_islands grid islands, [expr {[llength $islands] - $grid_islands - $cover - $ring_cover}] unit islands, $cover cover islands, $ring_cover ring cover islands, [llength $spares] cells"

# Legal, then fixed, the placed cells moved aside where the islands land. The flops
# are not marked dont_touch, because the tree builder stops on such a register.
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
check_placement

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
