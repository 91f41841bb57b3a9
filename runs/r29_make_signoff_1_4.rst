R29: release 1.4 at d54c4c5, make signoff on five layouts
==========================================================

From a fresh clone of ``d54c4c5``, beside the project's locked limits
(``signoff lock``: LOCK PASS) and with ``build/`` linked to an empty folder,
with 8 threads a layout::

  make signoff SIGNOFF_FLAGS=--record
  make metal-views THREADS=4

A first attempt at ``9c3ec8d`` stopped after 13 minutes: two of the spare
lane's goals, makes of their own, built 1.3's routed database side by side
under the signoff make's job slots, and one deleted the other's
(``ORD-0007 build/spare/6_3_route.odb does not exist``). ``d54c4c5`` runs
each lane's goals with one job, and builds 1.3 and 1.4 before the grade so
that the two largest layouts take the first sign-off slots.

Layouts and own checks
----------------------

One lane built 1.0 and 1.1 in 10 minutes, the other 1.3, 1.4 and 1.2 in 18
(1.4 after 12). The five DEFs:

.. code-block:: text

   build/sce/6_final.def     edac417ef523
   build/eco/6_final.def     eab2c77c8d38
   build/fast/6_final.def    dae20c6a0337
   build/spare/6_final.def   1ed67320dcc5
   build/metal/6_final.def   d5de6e0938be

1.0, 1.1 and 1.2 are bit for bit those of R22 and R27, 1.3 is R24's layout G
as R27 rebuilt it, and 1.4 is R28's mapping E. The own checks of all five
layouts passed; those of 1.4, with the spare check on its used list and our
equivalence check of the routed netlist against the 1.4 RTL:

.. code-block:: text

   PASS scan shift: 8 of 8 chains, 7447 flops (build/metal/6_final.def)
   PASS reset X: west_ready, north_ready, east_valid and ring_out_valid known and as specified (rtl 0 of 621, net ...
   PASS layout: 0 failed; utilization 55.7%, 0 wires in the keep-out, 52027 nets routed (build/metal/6_final.def)
   PASS SLVT share: SLVT 8.6% of 49043 cells, limit 32% (build/metal/6_final.def)
   PASS coefficient fetch: ring index to lane operand in 4 edges, wanted exactly 4, 8 banks x 8 lanes (build/meta ...
   PASS frame cycles: 11,520,950 cycles a frame, limit 11,525,000, run took 272 s
   PASS planned size: 33,147 cells synthesized, plan 50,000, limit 75,000 (build/metal/synth/results.txt)
   PASS spares: 87 islands (39 grid, 39 unit, 6 cover, 3 ring cover), 1516 cells, 23 used by the change in metal, ...
     note: the remaining pool leaves 276 registers of clk without a buf2 spare within 30 um, worst u_engine.kwin_ ...
     note: the remaining pool leaves 373 registers of clk without a buf4 spare within 30 um, worst u_regs.cycle[0 ...
   Own checks passed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    6 of 6 items passed, 94 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  crossings    7 of 7 items passed, 415 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  lvs          7 of 7 items passed, 441 s
   PASS  electrical   13 of 13 items passed, 1072 s
   PASS  parasitics   3 of 3 items passed, 1076 s
   PASS  slack        42 of 42 items passed, 1079 s
   PASS  corners      11 of 11 items passed, 1079 s
   PASS  rtl          7 of 7 items passed, 1391 s
   PASS  coverage     3 of 3 items passed, 1791 s
   PASS  routing      5 of 5 items passed, 2049 s
   PASS  exceptions   3 of 3 items passed, 2131 s
   PASS  constrained  19 of 19 items passed, 2132 s
   PASS  clocks       16 of 16 items passed, 2132 s
   PASS  sdc          23 of 23 items passed, 2133 s
   PASS  bench        14 of 14 items passed, 2417 s
   PASS  macros       15 of 15 items passed, 2540 s
   PASS  power        4 of 4 items passed, 2584 s
   PASS  ir           2 of 2 items passed, 2963 s
   PASS  gatesim      20 of 20 items passed, 3960 s
   PASS  drc          3 of 3 items passed, 5321 s
   PASS  mutants      2 of 2 items passed, 5589 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  size         2 of 2 items passed, 115 s
   PASS  structure    6 of 6 items passed, 124 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  design       14 of 14 items passed, 159 s
   PASS  frozen       7 of 7 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 395 s
   PASS  crossings    7 of 7 items passed, 452 s
   PASS  lvs          7 of 7 items passed, 539 s
   PASS  electrical   13 of 13 items passed, 901 s
   PASS  parasitics   3 of 3 items passed, 904 s
   PASS  slack        42 of 42 items passed, 907 s
   PASS  corners      11 of 11 items passed, 907 s
   PASS  coverage     3 of 3 items passed, 1423 s
   PASS  bench        14 of 14 items passed, 1910 s
   PASS  routing      5 of 5 items passed, 2418 s
   PASS  macros       15 of 15 items passed, 2457 s
   PASS  power        4 of 4 items passed, 2457 s
   PASS  rtl          7 of 7 items passed, 2464 s
   PASS  ir           2 of 2 items passed, 2857 s
   PASS  exceptions   3 of 3 items passed, 2908 s
   PASS  constrained  19 of 19 items passed, 2908 s
   PASS  clocks       16 of 16 items passed, 2908 s
   PASS  sdc          23 of 23 items passed, 2908 s
   PASS  gatesim      20 of 20 items passed, 4193 s
   PASS  drc          3 of 3 items passed, 5390 s
   PASS  mutants      2 of 2 items passed, 5725 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  size         2 of 2 items passed, 124 s
   PASS  structure    6 of 6 items passed, 137 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  grid         7 of 7 items passed, 164 s
   PASS  frozen       11 of 11 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 566 s
   PASS  electrical   13 of 13 items passed, 1078 s
   PASS  parasitics   3 of 3 items passed, 1080 s
   PASS  slack        42 of 42 items passed, 1083 s
   PASS  corners      11 of 11 items passed, 1083 s
   PASS  rtl          7 of 7 items passed, 1497 s
   PASS  power        4 of 4 items passed, 1600 s
   PASS  equiv        6 of 6 items passed, 1620 s
   PASS  crossings    7 of 7 items passed, 1691 s
   PASS  coverage     3 of 3 items passed, 1903 s
   PASS  routing      5 of 5 items passed, 2356 s
   PASS  exceptions   3 of 3 items passed, 2512 s
   PASS  constrained  19 of 19 items passed, 2512 s
   PASS  clocks       16 of 16 items passed, 2512 s
   PASS  sdc          23 of 23 items passed, 2513 s
   PASS  bench        15 of 15 items passed, 2537 s
   PASS  ir           2 of 2 items passed, 2679 s
   PASS  macros       15 of 15 items passed, 2696 s
   PASS  gatesim      22 of 22 items passed, 4168 s
   PASS  drc          3 of 3 items passed, 5391 s
   PASS  mutants      2 of 2 items passed, 5758 s
   PASS  goals        3 of 3 items passed, 0 s
   metal-equivalence: Verdict: EQUIVALENT (exit 0)

``make metal-views`` wrote the views of 1.4 into ``build/metal/views/``
(GDS, LEF, Liberty at SS and FF timed at 800 ps, netlist, SPEF, both modes'
SDC), and its pin map equals ``doc/pin_map.csv`` (169 lines).

Sign-off runs
-------------

Each run started once its lane had built its layout, three at a time, with
``--record``: 1.4, 1.3 and 1.1 first. The three took 95 minutes, most of it
in the rule deck and the mutation runs:

.. code-block:: text

   SIGNOFF PASS sce_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sce_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record now holds 1.4's rows, and 1.3's from the released layout G
(R27 had compared G with layout F's rows within the record's 2%); 1.1's
were renewed with the same figures. Release 1.4's sign-off figures equal
R28's (the same DEF): setup +9.9 ps at SS, +120.0 at TT and +179.2 at FF,
hold +51.2 ps at SS and +14.2 ps at FF, shift setup +510.7 ps, port skew
13.3 ps, 151.5 mW, worst IR drop 1.08%.

The runs of 1.0 and 1.2 took their slots when the first three ended, and
the release run of 1.4 (``signoff run signoff/sce_metal.toml --release``),
which needs the record that the 1.4 run wrote, started beside them. None of
the three had finished when this record was written, at the end of the
session, so they are not part of it. The layouts of 1.0 and 1.2 are bit for
bit those that R27 signed off.

Memory
------

``scripts/memory_watch.py`` sampled the runs from outside every 5 s
(``build/signoff/memory.log``). With three runs, the own checks and the views
side by side, the machine peaked at 36.6 GB of 47.2 GB. The peak of each
run, and when it came:

=============== ============== ==========================
Release         Peak (GB)      At (s after make's start)
=============== ============== ==========================
1.4             16.1           1238
1.1             14.8           2889
1.3             13.5           1102
=============== ============== ==========================

The earlier watch of R29's first attempt and R28, which ran beside it, gave
13.8 GB for 1.0 and 14.7 GB for 1.2. Four runs at their peaks would need
about 60 GB, so three at a time (``SIGNOFF_PARALLEL``) is the most this
machine takes with margin, and two suit a smaller one.
