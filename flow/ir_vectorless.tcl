# Vectorless static IR drop of a routed layout
#
# The sign-off IR check runs on the bench's busy workload, whose lanes compute
# real kernels. This estimate stands in for what that workload leaves out
# (glitches, denser data): every input toggles at 0.1 a clock period and the
# activity spreads through the logic. Power is at TT with extracted wires; the
# rails are solved from the supply bumps of make bumps, with M8 and M9 at
# 0.4 ohm a square, as sign-off reads them.
#
# FLOW_DB       routed database          FLOW_SDC   functional constraints
# FLOW_SOURCES  power_sources.toml of make bumps
# FLOW_OUT      folder for the drop maps and the summary

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners tt
foreach lib [corner_libs TT] {
  read_liberty -corner tt $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance; 0.01 kohm/um at 0.04 um is 0.4 ohm/sq
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 1.0E-02 -capacitance 1.5E-01
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set vdd_volts 0.7
set source_size 1.0
set_power_activity -input -activity 0.1
set out $::env(FLOW_OUT)
file mkdir $out
report_power -corner tt > $out/power.txt
set total_mw {}
set macro_mw {}
foreach line [split [read [set f [open $out/power.txt]]] \n] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
    set total_mw [format %.1f [expr {$watts * 1e3}]]
  }
  if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
    set macro_mw [format %.1f [expr {$watts * 1e3}]]
  }
}
close $f
if {$total_mw eq "" || $macro_mw eq ""} {
  error "ir_vectorless: no Total or Macro line in $out/power.txt"
}

# Feed points of each rail from make bumps: ["M9", x, y] triples
set text [read [set f [open $::env(FLOW_SOURCES)]]]
close $f
set summary [open $out/summary.txt w]
puts $summary "Vectorless IR drop, input activity 0.1, TT $vdd_volts V: total $total_mw mW, macros $macro_mw mW"
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\\]" $text -> body]} {
    error "ir_vectorless: no sources.$net in $::env(FLOW_SOURCES)"
  }
  set vsrc $out/$net.vsrc
  set v [open $vsrc w]
  set count 0
  foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)} $body] {
    puts $v "$x, $y, $source_size, [expr {$net eq "VDD" ? $vdd_volts : 0.0}]"
    incr count
  }
  close $v
  if {$count == 0} {
    error "ir_vectorless: no feed points for $net"
  }
  analyze_power_grid -net $net -corner tt -vsrc $vsrc -voltage_file $out/$net.voltage.csv
  # Worst drop from the pin voltages
  set worst 0.0
  set where {}
  set c [open $out/$net.voltage.csv]
  gets $c
  while {[gets $c line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} continue
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} continue
    set drop [expr {$net eq "VDD" ? $vdd_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields end-2 end-1]
    }
  }
  close $c
  if {$where eq ""} {
    error "ir_vectorless: no pin voltages in $out/$net.voltage.csv"
  }
  set line [format "%s: worst drop %.1f mV (%.2f%%) at (%s), %d feed points" $net \
    [expr {$worst * 1e3}] [expr {100.0 * $worst / $vdd_volts}] [join $where {, }] $count]
  puts $summary $line
  puts "IR vectorless $line"
}
close $summary
