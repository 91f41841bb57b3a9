# Scan chains by location

# Names without the escapes that the database keeps
proc plain {name} {
  string map {\\ {}} $name
}
proc domain_of {inst} {
  set name [plain [$inst getName]]
  foreach clock {clk ring_clk} {
    if {[dict exists $::register_domain $clock $name]} { return $clock }
  }
  return ""
}

# The cell behind a net, through buffers and inverters, in either direction
proc pass_through {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc driver_flop {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[pass_through $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { return [driver_flop [$input getNet]] }
      }
    }
    if {[string match SDF* [[$inst getMaster] getName]]} { return $inst }
  }
  return ""
}
proc load_flops {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[pass_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[load_flops [$output getNet]] }
      }
    } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set register_domain {}
foreach clock {clk ring_clk} {
  dict set register_domain $clock {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_domain $clock [plain [get_full_name $cell]] 1
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# Units of one or two flops. A synchronizer's first stage is followed by its own
# second stage, so that it feeds nothing but that flop and never ends a chain.
set units {clk {} ring_clk {}}
set paired {}
foreach inst $flops {
  if {[dict exists $paired [$inst getName]]} continue
  set domain [domain_of $inst]
  if {$domain eq ""} {
    error "Scan: [$inst getName] is clocked by neither clk nor ring_clk"
  }
  # A flop fed straight from the other domain that feeds one flop of its own is a
  # synchronizer's first stage; one that feeds more holds qualified data
  set source [driver_flop [[$inst findITerm D] getNet]]
  set second [load_flops [[$inst findITerm QN] getNet]]
  if {$source ne "" && [domain_of $source] ne $domain && [llength $second] == 1
      && [domain_of [lindex $second 0]] eq $domain} {
    set second [lindex $second 0]
    dict set paired [$second getName] 1
    dict lappend units $domain [list $inst $second]
  } else {
    dict lappend units $domain [list $inst]
  }
}
# A second stage met before its first stage was taken as a unit of its own
dict for {domain list} $units {
  dict set units $domain [lmap unit $list {
    if {[llength $unit] == 1 && [dict exists $paired [[lindex $unit 0] getName]]} continue
    set unit
  }]
}

# Chains 0 to 6: the clk units in stripes of equal count from west to east;
# each stripe runs north on its west half and back south on its east half
proc snake {units} {
  set placed [lmap unit $units { list {*}[centre [lindex $unit end]] $unit }]
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set north [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  lmap item [concat $north $south] { lindex $item 2 }
}
set core_units [lsort -integer -index 0 [lmap unit [dict get $units clk] { list [lindex [centre [lindex $unit end]] 0] $unit }]]
set core_units [lmap item $core_units { lindex $item 1 }]
set core_chains [expr {$scan_chains - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_units] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_units] / $core_chains - 1}]
  lappend chains [snake [lrange $core_units $first $last]]
}
lappend chains [snake [dict get $units ring_clk]]

# Stitch: scan_in -> SI ... QN -> SI ... QN -> scan_out
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}
set report [open $::env(FLOW_SCAN_REPORT) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  set count 0
  foreach unit [lindex $chains $chain] {
    foreach inst $unit {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      puts $report "$chain [$inst getName]"
      incr count
    }
  }
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] <= 1} {
    foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie
  }
  puts "Scan: chain $chain has $count flops"
}
close $report
