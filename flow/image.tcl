# Layout picture, without the supply grid

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set die [[ord::get_db_block] getDieArea]
set hidden {}
foreach group {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $group false]
}
save_image -resolution [expr {[$die dx] / 1000.0 / $::env(FLOW_IMAGE_WIDTH)}] {*}$hidden $::env(FLOW_IMAGE)
