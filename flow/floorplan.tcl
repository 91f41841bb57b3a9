# Floorplan

source flow/setup.tcl

# Outline: cells and macros at the starting utilization, 1.25:1
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set row_height [expr {[$found getHeight] / double($dbu)}]
    set site_width [expr {[$found getWidth] / double($dbu)}]
  }
}
if {[llength $floorplan_outline]} {
  lassign $floorplan_outline die_width die_height
  set core_width [expr {$die_width - 2 * $floorplan_margin_x}]
  set core_height [expr {$die_height - 2 * $floorplan_margin_y}]
} else {
  set core_needed [expr {($cell_area + $macro_area) / $floorplan_utilization}]
  set core_height [expr {sqrt($core_needed / $floorplan_aspect)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set core_width [expr {round($core_height * $floorplan_aspect / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $floorplan_margin_x}]
  set die_height [expr {$core_height + 2 * $floorplan_margin_y}]
}
puts [format "Outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height]

set core_x0 $floorplan_margin_x
set core_y0 $floorplan_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Keep-out for the pixel die's TSV field, on the row and site grid
proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}
set keepout_width [expr {$die_width * sqrt($keepout_share)}]
set keepout_height [expr {$die_height * sqrt($keepout_share)}]
set keepout_x0 [snap [expr {($die_width - $keepout_width) / 2}] $core_x0 $site_width]
set keepout_x1 [snap [expr {($die_width + $keepout_width) / 2}] $core_x0 $site_width]
set keepout_y0 [snap [expr {$die_height * $keepout_centre_y - $keepout_height / 2}] $core_y0 $row_height]
set keepout_y1 [snap [expr {$die_height * $keepout_centre_y + $keepout_height / 2}] $core_y0 $row_height]
puts [format "Keep-out: %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
set keepout_box [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] { expr {round($value * $dbu)} }]

create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_box
}

# Rows stop at the keep-out, so no taps or rails land in it. The rows that touch it
# go too, because the rail on its edge would lie half inside the M1 obstruction.
lassign $keepout_box box_x0 box_y0 box_x1 box_y1
set box_y0 [expr {$box_y0 - round($row_height * $dbu)}]
set box_y1 [expr {$box_y1 + round($row_height * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $box_y1 || [$row_box yMax] <= $box_y0} continue
  if {[$row_box xMin] >= $box_x1 || [$row_box xMax] <= $box_x0} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set row_x0 [$row_box xMin]
  set row_x1 [$row_box xMax]
  set row_y [$row_box yMin]
  odb::dbRow_destroy $row
  set left_sites [expr {($box_x0 - $row_x0) / $step}]
  set right_x [expr {$row_x0 + (($box_x1 - $row_x0 + $step - 1) / $step) * $step}]
  set right_sites [expr {($row_x1 - $right_x) / $step}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x0 $row_y $orient HORIZONTAL $left_sites $step
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $right_x $row_y $orient HORIZONTAL $right_sites $step
  }
}

# Macros by master and name
proc macros_of {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}
proc macro_size {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
# place_macro moves a macro onto its pins' tracks, which can push it past the core
# edge by a fraction of a track: step it back in until it fits
proc put_macro {inst x y orient} {
  set core [$::block getCoreArea]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box xMax] > [$core xMax]} { set x [expr {$x - 0.048}] }
    if {[$box yMax] > [$core yMax]} { set y [expr {$y - 0.048}] }
    if {[$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} break
  }
  $inst setPlacementStatus FIRM
}

# Source grid: 2 x 2 in the north-west, mirrored so that the pins face east
set source_macros [macros_of fakeram7_256x256 *src*]
lassign [macro_size [lindex $source_macros 0]] ram_width ram_height
set inner_x [expr {$core_x0 + $ram_width + $macro_channel}]
set top_y [expr {$core_y1 - $ram_height}]
set low_y [expr {$top_y - $ram_height - $stack_gap}]
set slots [list [list $inner_x $top_y] [list $inner_x $low_y] [list $core_x0 $top_y] [list $core_x0 $low_y]]
foreach inst $source_macros slot $slots {
  put_macro $inst {*}$slot MY
}
set source_bottom $low_y
set source_east [expr {$inner_x + $ram_width}]

# Estimates: 2 x 2 in the south-east, pins facing west
set estimate_macros [macros_of fakeram7_256x256 *est*]
set inner_x [expr {$core_x1 - 2 * $ram_width - $macro_channel}]
set outer_x [expr {$core_x1 - $ram_width}]
set high_y [expr {$core_y0 + $ram_height + $stack_gap}]
set slots [list [list $inner_x $core_y0] [list $inner_x $high_y] [list $outer_x $core_y0] [list $outer_x $high_y]]
foreach inst $estimate_macros slot $slots {
  put_macro $inst {*}$slot R0
}
set estimate_top [expr {$high_y + $ram_height}]
set estimate_west $inner_x

# Bin row sums in the south-west corner, pins facing the west pins and the binning
# logic between them
set rowsum_macro [lindex [macros_of fakeregfile_128x64 *] 0]
lassign [macro_size $rowsum_macro] rowsum_width rowsum_height
set rowsum_x [snap [expr {$core_x0 + $bin_width}] $core_x0 $site_width]
put_macro $rowsum_macro $rowsum_x $core_y0 R0
set rowsum_east [expr {$rowsum_x + $rowsum_width}]

# Kernel banks: two columns either side of the lanes, centred between the macro groups
# over the keep-out, all pins towards the crossbar in the middle
set bank_macros [macros_of fakeram7_256x32 *]
lassign [macro_size [lindex $bank_macros 0]] bank_width bank_height
set span_west [expr {$source_east + $bank_clearance}]
set span_east [expr {$estimate_west - $bank_clearance}]
set crossbar_x [expr {($span_west + $span_east) / 2}]
set crossbar_y [expr {($keepout_y1 + $core_y1) / 2}]
set lane_width [expr {$span_east - $span_west - 4 * $bank_width - 2 * $bank_channel}]
puts [format "Lanes: %.1f um wide between the inner bank columns, crossbar at %.1f %.1f" $lane_width $crossbar_x $crossbar_y]
set lower_y [snap [expr {$crossbar_y - $bank_height}] $core_y0 [expr {2 * $row_height}]]
set upper_y [expr {$lower_y + $bank_height + $stack_gap}]
set west_inner [expr {$crossbar_x - $lane_width / 2 - $bank_width}]
set west_outer [expr {$west_inner - $bank_channel - $bank_width}]
set east_inner [expr {$crossbar_x + $lane_width / 2}]
set east_outer [expr {$east_inner + $bank_width + $bank_channel}]
set slots [list \
  [list $west_inner $lower_y MY] [list $west_inner $upper_y MY] \
  [list $west_outer $lower_y MY] [list $west_outer $upper_y MY] \
  [list $east_inner $lower_y R0] [list $east_inner $upper_y R0] \
  [list $east_outer $lower_y R0] [list $east_outer $upper_y R0]]
set longest 0.0
foreach inst $bank_macros slot $slots {
  lassign $slot x y orient
  put_macro $inst [snap $x $core_x0 $site_width] $y $orient
  set box [$inst getBBox]
  set pin_x [expr {($orient eq "MY" ? [$box xMax] : [$box xMin]) / double($dbu)}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set longest [expr {max($longest, abs($pin_x - $crossbar_x) + abs($pin_y - $crossbar_y))}]
}
puts [format "Banks: longest route from a bank's pin edge to the crossbar %.1f um" $longest]

# Room for hold buffers at the pins, and thin channels between macro columns
foreach inst [concat $source_macros $estimate_macros $bank_macros [list $rowsum_macro]] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list $x1 $y0 [expr {min($x1 + $hold_room, $core_x1)}] $y1]
  } else {
    set strip [list [expr {max($x0 - $hold_room, $core_x0)}] $y0 $x0 $y1]
  }
  create_blockage -region $strip -max_density $hold_room_density
}
foreach group [list $source_macros $estimate_macros] {
  set xs [lsort -real -unique [lmap inst $group { expr {[[$inst getBBox] xMin] / double($dbu)} }]]
  set y0 [tcl::mathfunc::min {*}[lmap inst $group { expr {[[$inst getBBox] yMin] / double($dbu)} }]]
  set channel_x0 [expr {[lindex $xs 0] + $ram_width}]
  set channel_x1 [lindex $xs end]
  if {[[lindex $group 0] getOrient] eq "MY"} {
    set channel_x0 [expr {$channel_x0 + $hold_room}]
  } else {
    set channel_x1 [expr {$channel_x1 - $hold_room}]
  }
  create_blockage -region [list $channel_x0 $y0 $channel_x1 [expr {$y0 + 2 * $ram_height + $stack_gap}]] -max_density $channel_density
}

# Taps, with rows cut around the macros
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins by interface and edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names {west_*}] -region left:[expr {$core_y0 + $macro_halo}]-[expr {$source_bottom - $macro_halo}]
set_io_pin_constraint -pin_names [port_names {east_*}] -region right:[expr {$estimate_top + $macro_halo}]-[expr {$core_y1 - $macro_halo}]
set_io_pin_constraint -pin_names [port_names {north_*}] -region top:[expr {$die_width / 2 + $pin_clock_window}]-[expr {$core_x1 - $macro_halo}]
set_io_pin_constraint -pin_names [port_names {ring_* ring_clk ring_rst_n}] -region top:[expr {$core_x0 + $macro_halo}]-$source_east
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region top:[expr {$die_width / 2 - $pin_clock_window}]-[expr {$die_width / 2 + $pin_clock_window}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region bottom:[expr {$rowsum_east + $macro_halo}]-[expr {$keepout_x0 - $macro_halo}]
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# Scan flops in place of plain ones
source flow/scan_swap.tcl

write_db $::env(FLOW_OUT)
