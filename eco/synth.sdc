# Synthesis of the patched RTL, from a copy beside the 1.0 constraints. The ECO places
# the count's cells into the gaps of a full layout, up to 20 um from where they want
# to be, so its logic is built for about half the period rather than the whole.
source [file join [file dirname [info script]] sce_func.sdc]

set count_registers [get_cells {u_correct.clip_sum* u_correct.clip_last* u_correct.clip_total* u_correct.sat_count*}]
set_max_delay 350 -from $count_registers -to $count_registers
set_max_delay 450 -to [get_cells u_correct.clip_sum*]
