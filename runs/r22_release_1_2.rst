R22: release 1.2 from a clean checkout: ``make signoff``, release bars, views
============================================================================

R21 had signed off the three layouts at ``d8841a0``. Three commits followed
before the release run: ``make views`` also writes the grade's views, and two
commits of documents. R22 repeats the whole sign-off at the last of them and
adds what R21 left out: the release bars on the grade and its views.

From a fresh clone of commit ``67adfcc``, beside the project's locked limits
(``signoff lock``: LOCK PASS) and with ``build/`` linked to an empty folder,
we ran, one after the other, with 8 cores::

  make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=8
  signoff run signoff/sce_fast.toml --release -j 8 --out build/signoff/release_fast
  make views THREADS=8

``make signoff``
----------------

It exited 0 after 162 minutes, against R21's 85 on the same commands: every
step ran about twice as long today (the frame-cycle run took 230 s against
99 s), and the vectorless runs of R23 shared the machine with it for a few
minutes. Its summary lines:

.. code-block:: text

   SIGNOFF PASS sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Own checks passed
   SIGNOFF PASS sce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   Own checks passed
   SIGNOFF PASS sce_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Own checks passed
   DEF build/sce/6_final.def sha256 edac417ef523
   DEF build/eco/6_final.def sha256 eab2c77c8d38
   DEF build/fast/6_final.def sha256 dae20c6a0337

All three DEFs are those of R21; 1.0's and 1.1's are those of R14 and R17.
The ``--record`` it wrote is ``runs/signoff.csv`` as committed, row for row,
and the three layout pictures came out as committed. Every figure of the
grade equals R21's (``build/signoff/sce_fast/report.json``): setup at SS /
TT / FF +20.8 / +131.2 / +183.3 ps, hold at FF +15.2 ps, shift setup
+542.5 ps, 151.1 mW, IR drop 0.91%, 47,130 placed cells, 55.3% utilization,
coverage 99.6% and 99.0%, 28 of 30 and 19 of 20 mutants.

The grade's own checks:

.. code-block:: text

   PASS scan shift: 8 of 8 chains, 7447 flops (build/fast/6_final.def)
   PASS reset X: west_ready, north_ready, east_valid and ring_out_valid known and as specified (rtl 0 of 621, netlist 0 of 621 checks failed)
   PASS layout: 0 failed; utilization 55.3%, 0 wires in the keep-out, 51493 nets routed (build/fast/6_final.def)
   PASS SLVT share: SLVT 10.3% of 47130 cells, limit 32% (build/fast/6_final.def)
   PASS coefficient fetch: ring index to lane operand in 4 edges, wanted exactly 4, 8 banks x 8 lanes (build/fast/6_final.def)
   PASS frame cycles: 11,520,950 cycles a frame, limit 11,525,000, run took 230 s
   PASS planned size: 33,704 cells synthesized, plan 50,000, limit 75,000 (build/fast/synth/results.txt)
   Own checks passed

Release bars
------------

With the figures of the ``--record`` in ``runs/signoff.csv`` and nothing in
``signoff/pending``, the release run on the same build took 34 minutes and
exited 0. Every check gave what it gave in ``make signoff``, and the record
check compared the run's figures with the ``sce_fast`` rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1529 s
   PASS  drc          3 of 3 items passed, 1814 s
   PASS  mutants      2 of 2 items passed, 1927 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``frozen`` does not apply, since the grade is built anew and has no earlier
database to keep. The notes are those of R21: typical-only macro views,
glitch power left out, 124 of the 616 DRC windows, the three surviving
mutants, and 581 of 25,045 RTL compare points resting on random cycles. The
bench note said that its runs took 47 s in all (27 s in R17), another sign
of the slow machine, not of a change.

Views
-----

``make views`` took 38 s and exited 0. It wrote the views of 1.1 into
``build/eco/views`` and, by ``make fast-views``, those of the grade into
``build/fast/views``: the merged GDS, the abstract LEF, Liberty at SS and FF
(each corner in a session of its own), the netlist, SPEF at both corners,
both modes' constraints as read, and the pin map. Both pin maps equal
``doc/pin_map.csv``:

.. code-block:: text

   PASS pin map: 168 signal pins and 2 supply pins written to build/eco/views/sce_pins.csv
   pin map build/eco/views/sce_pins.csv equals doc/pin_map.csv, 169 lines
   PASS pin map: 168 signal pins and 2 supply pins written to build/fast/views/sce_pins.csv
   pin map build/fast/views/sce_pins.csv equals doc/pin_map.csv, 169 lines

The grade's constraints in the views give ``clk`` 800 ps and ``ring_clk``
10 ns. Its two timing models differ as they should: the first entry of the
clock-to-``east_valid`` table reads 269.2 ps at SS and 149.4 ps at FF, so the
fast model does not carry the slow corner's delays.

CI
--

``.ci/run`` ran from another fresh clone, of ``7627d8c`` (``67adfcc`` with
the vectorless estimate of R23, which changes no build), with ``HOME`` unset,
beside the release run: it passed in 26.6 minutes, against 20.5 in R21 on a
machine that was not slowed. Its ``make ci`` includes the grade's
``lock,design`` checks, its flow through placement with the floorplan check
and ``signoff run --early``. Once this record's first version had landed
(``1fa22f3``), ``.ci/run`` ran again from a fresh clone of it, alone on the
machine: it passed in 31.7 minutes. Both runs are over the 20 minutes that
CI aims at, on the same slow machine that took 162 minutes for ``make
signoff``; R21's run of the same steps took 20.5.
