R21: ``make signoff`` of releases 1.0, 1.1 and 1.2
==================================================

From a fresh clone of commit ``d8841a0``, beside the project's locked limits
and with ``build/`` linked to an empty folder, we ran::

  make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=8

It rebuilt release 1.0 from synthesis to the merged GDS and release 1.1 by
its ECO, as in R17, then built the 1.25 GHz grade from the patched copy of
the sources: synthesis at 800 ps, every layout stage to the merged GDS, the
supply bumps (checked against ``signoff/sce_fast.toml``), the final reports
and ``doc/layout_fast.png``. It ran the whole sign-off command and the own
checks on each of the three layouts. The command took 85 minutes and exited
0. ``.ci/run`` ran beside it from another fresh clone of the same commit with
an empty ``HOME`` and passed in 20.5 minutes.

.. code-block:: text

   SIGNOFF PASS sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sce_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   DEF build/sce/6_final.def sha256 edac417ef523
   DEF build/eco/6_final.def sha256 eab2c77c8d38
   DEF build/fast/6_final.def sha256 dae20c6a0337

The 1.0 and 1.1 DEFs are those of R14 and R17, and the grade's is that of
R20's layout C, built twice there. ``doc/layout.png``, ``doc/layout_eco.png``
and ``doc/layout_fast.png`` came out as committed. ``runs/signoff.csv`` is
this run's ``--record``: the rows of 1.0 and 1.1 are unchanged and the
grade's 16 rows are new.

The grade's sign-off (``build/signoff/sce_fast``), in the order the checks
finished:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  lvs          7 of 7 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 204 s
   PASS  electrical   13 of 13 items passed, 204 s
   PASS  slack        42 of 42 items passed, 205 s
   PASS  corners      11 of 11 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  crossings    7 of 7 items passed, 234 s
   PASS  macros       15 of 15 items passed, 252 s
   PASS  bench        14 of 14 items passed, 346 s
   PASS  constrained  19 of 19 items passed, 374 s
   PASS  clocks       16 of 16 items passed, 374 s
   PASS  sdc          23 of 23 items passed, 374 s
   PASS  exceptions   3 of 3 items passed, 374 s
   PASS  rtl          7 of 7 items passed, 381 s
   PASS  routing      5 of 5 items passed, 692 s
   PASS  power        4 of 4 items passed, 700 s
   PASS  gatesim      20 of 20 items passed, 700 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  mutants      2 of 2 items passed, 948 s
   PASS  goals        3 of 3 items passed, 0 s

Its figures:

============================== ======================================================
Figure                         1.25 GHz grade
============================== ======================================================
Setup at SS / TT / FF          +20.8 / +131.2 / +183.3 ps (lane 1 ``sample_i[1]`` to
                               ``product_i[22]``)
Hold at FF / SS                +15.2 / +35.9 ps (``u_blend.est_wr_data[6]`` into
                               est_mem0)
Shift setup at SS, hold at FF  +542.5 ps, +15.2 ps
Port skew, ``clk``             13.1 ps (limit 40 ps)
``clk`` arrival SS / FF        266.3 / 161.6 ps
Power on the busy workload     151.1 mW (TT, activity of the bench at 0.8 ns)
IR drop VDD / VSS              0.89% / 0.91% (limit 3%)
Cells synthesized / placed     33,687 / 47,130, 55.3% utilization, SLVT 10.3%
Coverage, mutants              99.6% lines, 99.0% branches; 28 of 30, 19 of 20
DRC, LVS                       0 judged markers in 124 of 616 windows, LVS clean
============================== ======================================================

The grade's own checks (``make fast-own-checks``, with the patched sources
and the bench at 0.8 ns):

.. code-block:: text

   PASS scan shift: 8 of 8 chains, 7447 flops (build/fast/6_final.def)
   PASS reset X: ... (rtl 0 of 621, netlist 0 of 621 checks failed)
   PASS layout: 0 failed; utilization 55.3%, 0 wires in the keep-out, 51493 nets routed (build/fast/6_final.def)
   PASS SLVT share: SLVT 10.3% of 47130 cells, limit 32% (build/fast/6_final.def)
   PASS coefficient fetch: ring index to lane operand in 4 edges, wanted exactly 4, 8 banks x 8 lanes (build/fast/6_final.def)
   PASS frame cycles: 11,520,950 cycles a frame, limit 11,525,000, run took 99 s
   PASS planned size: 33,704 cells synthesized, plan 50,000, limit 75,000 (build/fast/synth/results.txt)
   Own checks passed

The notes of the grade's run are those of 1.1: typical-only macro views,
glitch power left out, 124 of the 616 DRC windows, the three surviving
mutants of 1.0, and 581 of 25,045 RTL compare points resting on random
cycles. An earlier full sign-off of layout C (the same DEF) failed
``exceptions`` because the constraints' comment lines were edited while it
ran, so the line numbers it read no longer matched; alone on the unchanged
files the check passed (10 exceptions), as it did here.
