R17: ``make signoff`` of releases 1.0 and 1.1
=============================================

From a fresh clone of commit ``d4bab30``, beside the project's locked limits
and with ``build/`` linked to an empty folder, we ran::

  make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=8

It rebuilt release 1.0 from synthesis to the merged GDS, wrote the supply
bumps, the final reports and the layout picture, checked the power sources
against the grid, then built release 1.1: the patched copy of the sources,
its synthesis and difference, the ECO on the routed 1.0 database, its final
database, GDS, reports and picture. It ran the whole sign-off command on
1.0 (``build/signoff/sce``) and the project's own checks on the 1.0 layout,
then the whole sign-off command on the ECO (``build/signoff/sce_eco``) and
the own checks on the ECO layout with the patched RTL and bench. The command
took 58 minutes and exited 0.

Both layouts repeat earlier builds bit for bit: the 1.0 DEF is the one of
R09 and R14 (SHA-256 ``edac417ef523``), the ECO DEF the one of R16's run E
(``eab2c77c8d38``), and ``doc/layout.png`` and ``doc/layout_eco.png`` came
out unchanged. ``runs/signoff.csv`` is this run's ``--record`` of both.

Sign-off summaries::

  SIGNOFF PASS sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's checks, in the order they finished::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  placement    4 of 4 items passed, 52 s
  PASS  size         2 of 2 items passed, 69 s
  PASS  structure    6 of 6 items passed, 77 s
  PASS  design       14 of 14 items passed, 131 s
  PASS  grid         7 of 7 items passed, 138 s
  PASS  equiv        6 of 6 items passed, 140 s
  PASS  parasitics   3 of 3 items passed, 202 s
  PASS  electrical   13 of 13 items passed, 202 s
  PASS  slack        42 of 42 items passed, 206 s
  PASS  corners      11 of 11 items passed, 217 s
  PASS  frozen       7 of 7 items passed, 227 s
  PASS  crossings    7 of 7 items passed, 254 s
  PASS  lvs          7 of 7 items passed, 365 s
  PASS  constrained  19 of 19 items passed, 440 s
  PASS  clocks       16 of 16 items passed, 440 s
  PASS  exceptions   3 of 3 items passed, 440 s
  PASS  sdc          23 of 23 items passed, 441 s
  PASS  coverage     3 of 3 items passed, 441 s
  PASS  bench        14 of 14 items passed, 495 s
  PASS  rtl          7 of 7 items passed, 691 s
  PASS  routing      5 of 5 items passed, 786 s
  PASS  macros       15 of 15 items passed, 908 s
  PASS  power        4 of 4 items passed, 1056 s
  PASS  gatesim      20 of 20 items passed, 1084 s
  PASS  ir           2 of 2 items passed, 1227 s
  PASS  drc          3 of 3 items passed, 1337 s
  PASS  mutants      2 of 2 items passed, 1449 s
  PASS  goals        7 of 7 items passed, 0 s

The frozen comparison and the ECO's goals (report of ``build/signoff/sce_eco``)::

  frozen ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
  frozen listed: 0 frozen.except names that match no change
  cells_added 842, cells_removed 282, cells_resized 0, cells_moved 0, nets_rerouted 2030
  goals cells_moved pass 0 (at most 0)
  goals cells_added pass 842 (at most 900)
  goals setup_slack_ns pass 0.031474 (at least 0.030688)
  goals hold_slack_ns pass 0.006014 (at least 0.005779)

The own checks on the ECO layout::

  PASS scan shift: 8 of 8 chains, 7447 flops (build/eco/6_final.def)
  PASS reset X: ... (rtl 0 of 621, netlist 0 of 621 checks failed)
  PASS layout: 0 failed; utilization 55.0%, 0 wires in the keep-out, 49581 nets routed (build/eco/6_final.def)
  PASS SLVT share: SLVT 11.0% of 45057 cells, limit 32% (build/eco/6_final.def)
  PASS coefficient fetch: ring index to lane operand in 4 edges, wanted exactly 4, 8 banks x 8 lanes (build/eco/6_final.def)
  PASS frame cycles: 11,521,002 cycles a frame, limit 11,525,000, run took 157 s
  PASS planned size: 32,944 cells synthesized, plan 50,000, limit 75,000 (build/eco/synth/results.txt)
  Own checks passed

The scan check flushed the 50 new registers with chain 2 (1,092 flops) and
found every chain's length and polarity as stitched. The 1.0 own checks gave
the figures of R14.

==================================== ============== ==============
Figure                               1.0            1.1 (ECO)
==================================== ============== ==============
Setup slack, worst (SS)              +30.7 ps       +31.5 ps
Hold slack, worst (FF)               +5.8 ps        +6.0 ps
Hold at SS                           +18.4 ps       +19.6 ps
Shift setup at SS                    +627.2 ps      +616.3 ps
Clock latency ``clk`` at SS          286.2 ps       287.1 ps
Port skew                            21.6 ps        26.9 ps
Power on the busy workload (TT)      138.8 mW       139.0 mW
IR drop VDD / VSS                    0.81 / 0.85%   0.81 / 0.85%
Placed cells                         44,497         45,057
Cell area                            6,357.6 um2    6,420.0 um2
Utilization                          54.9%          55.0%
Wire length                          539,342 um     549,919 um
Coverage, lines / branches           99.6 / 99.0%   99.6 / 99.0%
Mutants caught, all / control        28/30, 19/20   28/30, 19/20
==================================== ============== ==============

What this run did not check: the DRC deck judged its sampled windows only,
as in R09 and R12, and ``LANES`` = 4 was not built. The count's own lines
drew no sign-off mutant; ``tests/count_mutants.sh`` was run on the same
sources beside this run (*Test plan*).
