R27: release 1.3 at db45939, make signoff, release bars and views
=================================================================

From a fresh clone of ``db45939``, beside the project's locked limits
(``signoff lock``: LOCK PASS) and with ``build/`` linked to an empty folder,
with 8 threads a layout::

  make signoff SIGNOFF_JOBS=3 THREADS=8
  signoff run signoff/sce_spare.toml --release -j 8 --out build/signoff/release_spare
  make views THREADS=8

``make signoff``
----------------

It built 1.0 and its ECO in one lane and the two grades in the other, then
ran the four sign-off runs side by side, with the own checks of the four
layouts in turn beside them. It ran without ``--record``, so that the four
runs could go side by side, and each run's record check compared its figures
with the committed ``runs/signoff.csv``: the rows of 1.0, 1.1 and 1.2 as
recorded in R22, and those of 1.3 from the ``--record`` run of layout F
(R24), which G's figures must match within the record's 2%.

It exited 0 after 7,222 s (two hours; the layouts took about 13 minutes,
the sign-off runs side by side the rest, slowed by a trial release run
beside them). Its summary lines:

.. code-block:: text

   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Own checks passed   (each of the four levels)

Each record check passed against the committed rows (for 1.3, those of
layout F). Release 1.3's figures (``build/signoff/sce_spare/report.json``):
setup at SS / TT / FF +10.2 / +143.5 / +191.6 ps, hold at SS / FF +51.2 /
+14.3 ps, shift setup +510.6 ps, port skew 13.0 ps, ``clk`` insertion 284 ps
at SS and 172 ps at FF, 151.5 mW (5.22 mW in the clock) and IR drop 1.08% on
VDD and 0.92% on VSS, 49,043 placed cells and 55.7% utilization, coverage
99.6% of lines, 28 of 30 and 19 of 20 mutants, DRC 0 judged markers and LVS
clean.

The four DEFs:

.. code-block:: text

   build/sce/6_final.def    edac417ef523
   build/eco/6_final.def    eab2c77c8d38
   build/fast/6_final.def   dae20c6a0337
   build/spare/6_final.def  1ed67320dcc5

1.0, 1.1 and 1.2 are bit for bit those of R22, and 1.3 is R24's layout G.
The log has no ``sha256sum`` error line: the ECO sources key now hashes the
1.0 sources in every make.

Release 1.3's own checks:

.. code-block:: text

   PASS scan shift: 8 of 8 chains, 7447 flops (build/spare/6_final.def)
   PASS reset X: west_ready, north_ready, east_valid and ring_out_valid known and as specified (rtl 0 of 621, netlist 0 of 621 checks failed)
   PASS layout: 0 failed; utilization 55.7%, 0 wires in the keep-out, 52004 nets routed (build/spare/6_final.def)
   PASS SLVT share: SLVT 8.6% of 49043 cells, limit 32% (build/spare/6_final.def)
   PASS coefficient fetch: ring index to lane operand in 4 edges, wanted exactly 4, 8 banks x 8 lanes (build/spare/6_final.def)
   PASS frame cycles: 11,520,950 cycles a frame, limit 11,525,000, run took 465 s
   PASS planned size: 33,704 cells synthesized, plan 50,000, limit 75,000 (build/spare/synth/results.txt)
   PASS spares: 87 islands (39 grid, 39 unit, 6 cover, 3 ring cover), 1516 cells, every clk register within 30 um
   of an island (worst 25.67 um) and of a spare of every kind (worst 27.22 um), every ring_clk register within
   30 um of ring flops (worst 22.40 um), inputs tied, outputs open; 128 of 135 register buses of 16 bits and
   more find a complex spare for each bit
   Own checks passed

The own checks of 1.0, 1.1 and 1.2 passed as in R22. The scan check's 7,447
flops are the chained ones; the 160 spare flops stand outside the chains.
The planned-size check reads the synthesis report, whose 33,704 cells include
the 17 macros (sign-off's ``synth_cells``, 33,687, does not).

Release bars
------------

``signoff run signoff/sce_spare.toml --release`` was first started beside
the four runs and stopped after 37 minutes, so that they could finish. Run
again alone on R27's build once ``make signoff`` had ended, with nothing in
``signoff/pending``, it exited 0 after 1,540 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1471 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
-----

``make views`` (202 s, 4 threads) wrote the views of 1.1, 1.2 and 1.3; all
three pin maps equal ``doc/pin_map.csv`` (169 lines). The 1.3 netlist holds
the 1,516 spares. Each corner's model comes from a session of its own, so
the fast model has its own clock-to-output (``east_valid`` 158.9 ps at FF
against 285.5 ps at SS, with the smallest load).

Not done
--------

The make signoff ran without ``--record``; the 1.3 rows of the record are
those of layout F's run, which G's figures matched within 2%, and they were
not renewed from G. No functional
change in metal was made (R26 tried only a rewiring). The four sign-off runs
side by side came close to the machine's 47 GB (2 GB free at the worst),
and a sign-off routing check of the metal trial that ran beside them was
killed for memory and run again alone (R26).
