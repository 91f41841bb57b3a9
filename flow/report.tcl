# Timing, area and congestion of a stage

set reports [file rootname $::env(FLOW_OUT)]
if {![info exists report_parasitics]} {
  set report_parasitics -placement
}
estimate_parasitics $report_parasitics

set summary [open $reports.summary.txt w]
if {[info exists unrepaired_wns]} {
  puts $summary [format "setup_wns_before_repair_ps %.1f" $unrepaired_wns]
  puts $summary [format "setup_tns_before_repair_ps %.1f" $unrepaired_tns]
}
set setup_wns [worst_slack -max -corner ss]
set setup_tns [total_negative_slack -max -corner ss]
set hold_wns [worst_slack -min -corner ff]
set hold_tns [total_negative_slack -min -corner ff]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]

set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict set flavours $flavour [expr {[dict get $flavours $flavour] + 1}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]]
close $summary

report_checks -path_delay max -corner ss -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports.setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $reports.hold_paths.txt
report_design_area > $reports.area.txt

# Congestion from a global route of the placed cells
if {$report_parasitics eq "-placement"} {
  global_route -allow_congestion -verbose -congestion_report_file $reports.congestion.rpt
}
