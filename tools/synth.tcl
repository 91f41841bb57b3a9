# Synthesis at the slow corner; paths and options come from tools.mk

source flow/settings.tcl
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Cells first, whose library sets ps and fF, then the macros
foreach lib [corner_libs SS] {
  read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
set_dont_use [concat $dont_use $::env(SYNTH_DONT_USE)]

# SLVT is held to a share of the cells, so its leakage counts for more than by default
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Registers stay one for one with the RTL until the outline is frozen, so that the
# sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set params {}
foreach {name value} $::env(SYNTH_PARAMETERS) {
  lappend params -parameter $name=$value
}
read_rtl -top $::env(SYNTH_TOP) {*}$params {*}$::env(SYNTH_SOURCES)
link_design

# Clock gates from the RTL stay, even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "Clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(SYNTH_TOP).v

# Threshold mix by cell count; SLVT has a limit
set counts {L 0 SL 0 R 0}
set channel [open $out/cell_usage.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|SL|R)\s*$} $line -> count flavour]} {
    dict set counts $flavour [expr {[dict get $counts $flavour] + $count}]
  }
}
close $channel
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
set channel [open $out/vt_mix.txt w]
puts $channel [format "LVT %d\nSLVT %d\nRVT %d\nslvt_share_pct %.1f" [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share]
close $channel
puts [format "Threshold mix: %d LVT, %d SLVT (%.1f%%), %d RVT" [dict get $counts L] [dict get $counts SL] $share [dict get $counts R]]
if {$share > $::env(SYNTH_SLVT_LIMIT)} {
  error [format "SLVT is %.1f%% of the cells, over the limit of %s%%" $share $::env(SYNTH_SLVT_LIMIT)]
}
