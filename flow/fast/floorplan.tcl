# Floorplan of the 1.25 GHz grade

source flow/floorplan.tcl

# Every pin where the committed pin map has it, so that the SoC can take either grade
# in the same slot
set pin_map doc/pin_map.csv
set channel [open $pin_map]
set placed 0
set moved 0
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} continue
  lassign [split $line ,] name direction interface edge layer x y width height
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$pin_map names $name, which the netlist does not have"
  }
  set was [pin_centre $bterm]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
  set now [pin_centre $bterm]
  if {$now ne [format "%.3f %.3f" $x $y]} {
    error "pin $name stands at $now, not at $x $y as $pin_map has it"
  }
  if {$was ne $now} {
    incr moved
  }
  incr placed
}
close $channel
if {$placed != [llength [$block getBTerms]]} {
  error "$pin_map places $placed pins of [llength [$block getBTerms]]"
}
puts "Pins: $placed from $pin_map, $moved of them moved from where pin placement put them"

write_db $::env(FLOW_OUT)
