# Scan flops in place of plain ones

set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> function flavour]} continue
  if {![dict exists $scan_twins $function]} {
    if {[string match DFF* $function]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $function]_$flavour]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  # The twin has more pins than the plain flop, so the instance is made anew
  # under the same name rather than swapped
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "Scan: $swapped flops swapped, [llength $kept] without a scan twin: [lsort $kept]"
