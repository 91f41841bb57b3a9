# Power grid

source flow/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The grid turns M8 and M9 from the kit's directions for its own straps. An M8 strap
# along the rails would cut the other net's rails beneath it off their via stacks,
# and pdngen draws each strap in its layer's direction. No signal uses M8 or M9.
set tech [ord::get_db_tech]
[$tech findLayer M8] setDirection VERTICAL
[$tech findLayer M9] setDirection HORIZONTAL

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Rail stacks: a few cuts wide, so that they take few M3-M7 tracks. The cut pitch
# keeps V6 cuts 46 nm apart, where pdngen would put them at 34.
add_pdn_connect -grid core -layers {M2 M8} -max_columns $stack_cuts \
  -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]

# Macros: their M4 supply stripes up to the M8 straps that cross them. The stacks
# stay a few cuts wide, because their M7 pieces may not be wider than 0.64 um (M7.W.2).
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch] \
  -max_columns $macro_stack_cuts

pdngen

[$tech findLayer M8] setDirection HORIZONTAL
[$tech findLayer M9] setDirection VERTICAL

write_db $::env(FLOW_OUT)
