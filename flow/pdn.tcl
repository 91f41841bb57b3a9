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
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$top_strap_pitch / 2 - $strap_width}] \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Two cuts per rail crossing keep the stacks narrow, so they take few M3-M7 tracks
add_pdn_connect -grid core -layers {M2 M8} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]

# Macros: their M4 supply stripes up to the M8 straps that cross them
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]

pdngen

[$tech findLayer M8] setDirection HORIZONTAL
[$tech findLayer M9] setDirection VERTICAL

write_db $::env(FLOW_OUT)
