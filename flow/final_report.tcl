# Timing of the routed design on extracted parasitics, in one mode

source flow/setup.tcl

set reports [file rootname $::env(FLOW_OUT)]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports.spef
foreach corner {ss ff} {
  read_spef -corner $corner $reports.spef
}

# The port budgets' reference register is chosen again on the extracted clock tree
read_sdc $::env(FLOW_SDC)

set summary [open $::env(FLOW_OUT) w]
foreach corner {ss ff} {
  puts $summary [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "%s hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports.$corner.setup_paths.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports.$corner.hold_paths.txt
}
report_clock_skew -digits 1 >> $reports.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
close $summary
