# Failing and near paths by class, on extracted parasitics: setup at SS, hold at FF
# (times in ps, the library's unit).
# Each endpoint's worst path is counted in the first class that it matches; the
# worst path of each class is written out in full, clock network included.
#   FLOW_DB, FLOW_SDC, FLOW_CLOCK_TREE as for every stage
#   FLOW_SPEF    parasitics of the database (extracted here when missing)
#   FLOW_OUT     class table; beside it .paths.tsv and .worst.txt
#   FLOW_NEAR_PS paths up to this slack are counted as well (default 0)

source flow/setup.tcl

set out $::env(FLOW_OUT)
set stem [file rootname $out]
if {[info exists ::env(FLOW_SPEF)] && [file exists $::env(FLOW_SPEF)]} {
  set spef $::env(FLOW_SPEF)
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $stem.spef
  write_spef $spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
read_sdc $::env(FLOW_SDC)
set near [expr {[info exists ::env(FLOW_NEAR_PS)] ? $::env(FLOW_NEAR_PS) : 0}]

proc object_name {pin_name} {
  regsub {/[^/]+$} $pin_name {} name
  return $name
}
proc is_macro {name} {
  set inst [$::block findInst $name]
  expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# Classes, in the order of the grade's class table
proc path_class {start end start_clock end_clock} {
  if {$start_clock ne $end_clock} { return "crossing" }
  if {![string match */* $start] || ![string match */* $end]} {
    if {[string match {*/RN} $end] || [string match {*/SN} $end] || [string match rst_n $start] || [string match ring_rst_n $start]} {
      return "reset"
    }
    return "port"
  }
  set from [object_name $start]
  set to [object_name $end]
  if {[regexp {g_bank\[(\d+)\]\.u_bank\.u_ram\.u_ram} $from -> bank] && [is_macro $from]} {
    return "fetch from bank $bank"
  }
  if {[is_macro $from] || [is_macro $to]} { return "SRAM pins" }
  if {[string match u_engine.g_lane* $to]} { return "lane multiplier and accumulator" }
  if {[string match u_correct.* $to]} { return "correction stage" }
  if {[string match u_engine.u_crossbar* $to] || [string match u_engine.kwin* $to]} { return "crossbar" }
  if {[string match u_engine.u_blend* $to]} { return "blend" }
  if {[string match u_engine.u_sequencer* $to]} { return "sequencer" }
  if {[string match u_engine.* $to]} { return "engine, other" }
  regexp {^([^.]+)} $to -> unit
  return "$unit"
}

proc hold_buffers {path} {
  set count 0
  set delay 0.0
  set previous 0.0
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name term]} {
      set inst [$::block findInst $inst_name]
      if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm $term]
        if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
          incr count
          set delay [expr {$delay + $arrival - $previous}]
        }
      }
    }
    set previous $arrival
  }
  list $count $delay
}

set tsv [open $stem.paths.tsv w]
puts $tsv "check\tclass\tslack_ps\thold_buffers\thold_buffer_ps\tstartpoint\tendpoint"
set table [open $out w]
set worst_file $stem.worst.txt
file delete $worst_file
foreach {check corner delay} {setup ss max hold ff min} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $near -sort_by_slack]
  set worst {}
  set counts {}
  set failing {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_full_name [get_property $path startpoint_clock]]
    set end_clock [get_full_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    set class [path_class $start $end $start_clock $end_clock]
    lassign [hold_buffers $path] buffers buffer_delay
    puts $tsv [format "%s\t%s\t%.1f\t%d\t%.1f\t%s\t%s" $check $class $slack $buffers $buffer_delay $start $end]
    dict incr counts $class
    if {$slack < 0} { dict incr failing $class }
    if {![dict exists $worst $class]} {
      dict set worst $class [list $slack $start $end [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
  puts $table "$check at $corner: paths up to $near ps by class (endpoints counted once)"
  puts $table [format "  %-34s %10s %8s %8s  %s" class worst_ps failing near worst_path]
  foreach class [lsort -command {apply {{a b} {
      expr {[lindex [dict get $::worst $a] 0] < [lindex [dict get $::worst $b] 0] ? -1 : 1}}}} [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end start_pin end_pin
    set fails [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    puts $table [format "  %-34s %10.1f %8d %8d  %s -> %s" $class $slack $fails [dict get $counts $class] $start $end]
    set channel [open $worst_file a]
    puts $channel "==== $check, $class"
    close $channel
    report_checks -path_delay $delay -corner $corner -from $start_pin -to $end_pin -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $worst_file
  }
  puts $table ""
}
close $tsv
close $table
puts "Classes: [file tail $out], [file tail $stem.paths.tsv], [file tail $worst_file]"
