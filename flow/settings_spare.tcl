# Spare cells of release 1.3, by the spare plan in the design plan (um)

# Grid islands: one in every tile of the grid whose free row area, away from the
# macros, is at least this share of the tile
set spare_pitch 25.0
set spare_free_share 0.25
set spare_sample_step 1.0
set spare_macro_margin 8.0

# Every register of clk must find a spare of every kind of the grid mix within this
# Manhattan distance, and every register of ring_clk a spare flop of ring_clk. The
# stage covers them from islands that hold those kinds, to a shorter distance,
# because legalization moves the islands.
set spare_reach 30.0
set spare_cover_reach 26.0
set spare_place_tolerance 8.0

# Kinds of spare cell. Kind flop is clocked by clk, ringflop by ring_clk.
set spare_masters {
  flop SDFHx1_ASAP7_75t_R
  ringflop SDFHx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  ao21 AO21x1_ASAP7_75t_L
  oa21 OA21x2_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  buf2 BUFx2_ASAP7_75t_L
  buf4 BUFx4f_ASAP7_75t_L
  delay1 HB1xp67_ASAP7_75t_L
  delay2 HB2xp67_ASAP7_75t_L
  tie TIELOx1_ASAP7_75t_L
}
set spare_tie_fanout 36

# Mix of a grid island and of a cover island, added on registers out of reach; a
# ring cover island is added on registers of ring_clk out of reach of its flops
set spare_grid_mix {flop 2 nand2 2 nor2 1 ao21 2 ao22 1 oa21 1 inv 1 buf2 1 buf4 1 delay1 1 delay2 1 tie 1}
set spare_ring_cover_mix {ringflop 2 nand2 1 inv 1 tie 1}

# Unit islands where change is expected: name, clock of the registers that place the
# islands (pins: the ports named instead), their names, registers for each island
# (0: one island), mix of each island
set spare_units {
  regs clk {u_regs.*} 0 {flop 4 nand2 4 nor2 4 ao21 4 oa21 1 ao22 16 inv 2 buf2 1 buf4 1 delay1 1 delay2 1 tie 4}
  frame clk {u_frame.*} 150 {flop 2 nand2 2 nor2 1 ao21 6 oa21 2 ao22 4 inv 2 buf2 1 buf4 1 delay1 1 delay2 1 tie 2}
  correct clk {u_correct.*} 150 {flop 2 nand2 2 nor2 1 ao21 6 oa21 2 ao22 4 inv 2 buf2 1 buf4 1 delay1 1 delay2 1 tie 2}
  blend clk {u_engine.u_blend.*} 150 {flop 2 nand2 2 nor2 1 ao21 6 oa21 2 ao22 4 inv 2 buf2 1 buf4 1 delay1 1 delay2 1 tie 2}
  sequencer clk {u_engine.u_sequencer.*} 150 {flop 2 nand2 2 nor2 1 ao21 6 oa21 2 ao22 4 inv 2 buf2 1 buf4 1 delay1 1 delay2 1 tie 2}
  lane0 clk {u_engine.g_lane?0?.*} 0 {nand2 1 nor2 1 ao21 2 inv 1 delay1 1 tie 1}
  lane1 clk {u_engine.g_lane?1?.*} 0 {nand2 1 nor2 1 ao21 2 inv 1 delay1 1 tie 1}
  lane2 clk {u_engine.g_lane?2?.*} 0 {nand2 1 nor2 1 ao21 2 inv 1 delay1 1 tie 1}
  lane3 clk {u_engine.g_lane?3?.*} 0 {nand2 1 nor2 1 ao21 2 inv 1 delay1 1 tie 1}
  lane4 clk {u_engine.g_lane?4?.*} 0 {nand2 1 nor2 1 ao21 2 inv 1 delay1 1 tie 1}
  lane5 clk {u_engine.g_lane?5?.*} 0 {nand2 1 nor2 1 ao21 2 inv 1 delay1 1 tie 1}
  lane6 clk {u_engine.g_lane?6?.*} 0 {nand2 1 nor2 1 ao21 2 inv 1 delay1 1 tie 1}
  lane7 clk {u_engine.g_lane?7?.*} 0 {nand2 1 nor2 1 ao21 2 inv 1 delay1 1 tie 1}
  ring ring_clk {u_ring.*} 0 {ringflop 4 nand2 2 nor2 2 ao21 2 inv 2 buf2 1 delay1 2 tie 1}
  test pins {scan_* test_mode} 0 {nand2 2 nor2 2 ao21 1 inv 2 buf2 1 buf4 1 delay1 1 tie 1}
}
