R14: ``make signoff`` in one piece
==================================

From a fresh clone of commit ``43ecd45``, beside the project's locked limits
and with ``build/`` linked to an empty folder, we ran::

  make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=8

It rebuilt every stage from synthesis to the merged GDS, wrote the supply
bumps, the final reports and the layout picture, checked the power sources
against the grid, ran the whole sign-off command into
``build/signoff/sce`` and then the project's own checks. The whole command
took 28 minutes (the layout about 3, sign-off 21, the own checks 5) and
exited 0. The layout is the one of R09, R11 and R12 bit for bit (DEF SHA-256
``edac417ef523``), and the picture in ``doc/layout.png`` came out unchanged.
Sign-off summary, in the order the checks finished::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 31 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  structure    6 of 6 items passed, 45 s
  PASS  grid         7 of 7 items passed, 64 s
  PASS  design       14 of 14 items passed, 67 s
  PASS  equiv        6 of 6 items passed, 154 s
  PASS  parasitics   3 of 3 items passed, 159 s
  PASS  electrical   13 of 13 items passed, 160 s
  PASS  slack        42 of 42 items passed, 163 s
  PASS  corners      11 of 11 items passed, 166 s
  PASS  crossings    7 of 7 items passed, 195 s
  PASS  lvs          7 of 7 items passed, 257 s
  PASS  exceptions   3 of 3 items passed, 407 s
  PASS  clocks       16 of 16 items passed, 407 s
  PASS  constrained  19 of 19 items passed, 407 s
  PASS  sdc          23 of 23 items passed, 408 s
  PASS  rtl          7 of 7 items passed, 495 s
  PASS  macros       15 of 15 items passed, 595 s
  PASS  coverage     3 of 3 items passed, 622 s
  PASS  bench        13 of 13 items passed, 728 s
  PASS  power        4 of 4 items passed, 823 s
  PASS  routing      5 of 5 items passed, 942 s
  PASS  gatesim      18 of 18 items passed, 942 s
  PASS  ir           2 of 2 items passed, 1047 s
  PASS  drc          3 of 3 items passed, 1172 s
  PASS  mutants      2 of 2 items passed, 1258 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list was empty. ``--record`` wrote this run's figures to
``runs/signoff.csv``, which is committed from that clone: power rose from
129.09 to 138.79 mW with the busy workload (R10), and the workload's window
was added; every other figure is unchanged. The own checks::

  PASS scan shift: 8 of 8 chains, 7397 flops (build/sce/6_final.def)
  PASS reset X: west_ready, north_ready, east_valid and ring_out_valid known and as specified (rtl 0 of 621, netlist 0 of 621 checks failed)
  PASS layout: 0 failed; utilization 54.9%, 0 wires in the keep-out, 49020 nets routed (build/sce/6_final.def)
  PASS SLVT share: SLVT 10.8% of 44497 cells, limit 32% (build/sce/6_final.def)
  PASS coefficient fetch: ring index to lane operand in 4 edges, wanted exactly 4, 8 banks x 8 lanes (build/sce/6_final.def)
  PASS frame cycles: 11,521,002 cycles a frame, limit 11,525,000, run took 163 s
  PASS planned size: 32,681 cells synthesized, plan 50,000, limit 75,000 (build/sce/synth/results.txt)
  Own checks passed

================================== =============================================
Figure                             Value
================================== =============================================
Setup slack, func                  SS +30.7 ps, TT +156.0, FF +208.3
Setup slack, shift                 SS +627.2 ps
Hold slack, both modes             SS +18.4 ps, TT +13.3, FF +5.8
Clock skew, port skew              40.0 ps, 21.6 ps
Mean clock arrival, ``clk``        286.2 ps at SS, 174.6 ps at FF
Mean clock arrival, ``ring_clk``   106.6 ps at SS, 63.2 ps at FF
Power at TT, busy workload         138.8 mW: macros 119.2, sequential 7.9,
                                   combinational 7.3, clock 4.5, leakage 2.3
Static IR drop                     VDD 0.81% (5.67 mV), VSS 0.85% (5.92 mV)
Cells                              32,664 synthesized, 44,497 placed
                                   (7,403 registers), 10.8% SLVT
Utilization                        54.9% of the core
Router violations, DRC             0; 0 judged markers (124 of 616 windows)
Coverage                           99.6% of lines, 99.0% of branches
Mutants                            28 of 30, and 19 of 20 in control logic
Bench                              nine runs, 25.3 s, pair_cycles 4,800
Gate-level simulation              18 of 18 (nine runs, two netlists)
================================== =============================================

Afterwards ``make views pin-map THREADS=4`` wrote the hand-off views from
that build in 22 s (``build/sce/views``: GDS, LEF, Liberty at SS and FF,
netlist, SPEF at both corners, both modes' SDC and the pin map). The pin map
equals the committed ``doc/pin_map.csv``, and the FF model's clock-to-output
of ``east_valid`` (168 ps, against 307 ps at SS) shows that each corner was
written in its own session.

The three surviving mutants are 2, 25 and 107, the same as in R09, and the
test plan gives the reason each is equivalent. What this run leaves out is
in its notes and in the README's known limits: the macros' typical-only
timing and estimated power, glitch power, and the DRC windows that no draw
has judged (R12).
