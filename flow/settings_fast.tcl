# Flow settings of the 1.25 GHz grade, laid over those of the 1.152 GHz design
# (flow/settings.tcl) by the grade's own stage scripts (um, ps)

# Clock tree: the two gates of each lane, side by side on one leaf net
set lane_gate_pattern {u_engine.g_lane*.u_lane.u_front_gate.u_icg}
set lane_front_gate u_front_gate
set lane_acc_gate u_acc_gate
# Spare flops join a leaf net that has a register this near (um), else a buffer of
# their own
set spare_leaf_reach 10.0
# Hold repair leaves this much setup slack on the paths that it buffers
set hold_setup_margin 20
