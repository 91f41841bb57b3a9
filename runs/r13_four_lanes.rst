R13: the RTL at LANES = 4 in simulation
=======================================

The specification accepts ``LANES`` = 4 (45 complex frames/s, with the frame
after each accepted one discarded), but until now the RTL's four-lane path
had only been synthesized (R01); the rule itself was checked in the model.
``make bench-lanes4`` now simulates the testbench with the define
``SCE_TB_LANES`` = 4, which puts ``LANES`` = 4 on the ``sce`` instance and
makes the bench expect 9,600 cycles a pair and ``ID`` = 0x5CE0_0004. Its two
runs live in ``tb/sce_tb_lanes.svh`` (*Scatter-correction engine: test plan*,
Four-lane build). On commit ``7418bb0``, in the four-state simulator::

  lanes_walk: pass after 1 s, [480968.2 ns] lanes_walk: done after 554111 clk cycles
  lanes_flow: pass after 1 s, [614124.3 ns] lanes_flow: done after 707516 clk cycles

``lanes_walk`` walks the last five pairs and then words 162 to 164 (cell row
20, where every zone has weight and the zone frame changes at column 30),
checks 9,600 cycles between pairs from ``PAIR_COUNT`` and ``PAIR_STAMP``, and
compares the estimate words with the model. ``lanes_flow`` drives fourteen
west frames and compares ``STATUS``, ``SEQUENCE``, ``DROP_COUNT`` and
``ERROR_COUNT`` with the model's four-lane frame flow at 16 checkpoints:
every frame after an accepted one is discarded, also with a free source
buffer and after a malformed frame; a commit is not a frame; after a frame
refused for ENABLE or a core reset the next one is accepted.

Both runs passed at once, so the RTL needed no change. They were seen to
fail on bad designs: with the discard rule switched off in a scratch copy of
``sce_frame_ctrl.sv``, ``lanes_flow`` failed at checkpoint 2 (``STATUS``
expected 00000213, got 00000317); with the blend's cell-B offset removed in
a copy of ``sce_blend.sv``, ``lanes_walk`` failed on word 162; and with
corrupted expected estimates, ``lanes_walk`` failed on word 479. The same
runs also passed in Verilator before the target moved to the team's
simulator.

Not covered at four lanes: a whole frame of 23.04 million cycles,
back-to-back frames, and the correction pass, whose logic does not depend on
``LANES``. The eight-lane runs cover the last two.
