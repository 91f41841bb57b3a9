R32: releases 1.5 and 1.6, the mends of the frame control and the ring crossing
================================================================================

Five faults of the 1.0 RTL, carried by every release up to 1.4, were mended
in ``rtl/`` (``0220150``; RF-1 to RF-7 in the design review), and both
grades were laid out anew from the mended sources: release 1.5 at 1.152 GHz
from the 1.1 copy, release 1.6 at 1.25 GHz from the 1.4 copy with the spare
stage. The release commit is ``e826fb2``.

Cause and fix
-------------

The ring side of the crossing clears its request only at a ``ring_clk``
edge, but the core side left reset through a ``clk`` synchronizer fed from
the ``ring_rst_n`` port, two ``clk`` edges after the pulse. A pulse shorter
than a ``ring_clk`` period let the new link take the old request again. The
link's synchronizer now takes the ring side's synchronized reset. The link
also took the asynchronously asserted core reset as data in several flops;
it now samples it in one flop of its own and waits one cycle in
``LINK_DONE`` after a completion, so that a reset in the execution cycle is
still answered ABORTED, as the 1.1 bench's ``skip`` and ``sat_count`` runs
demand (a first version without ``LINK_DONE`` failed both with OK and data
for a read cut by a reset). ``COMMIT_ESTIMATE`` is refused while an accepted
frame waits for an estimate buffer; ``COMMIT_SOURCE`` and the source and
row-sum windows test whether binning takes the frame rather than
``west_sof``; the row-sum assertion asks for binning not busy.

The 1.4 bench (``clear_counts``) expected two outcomes that the mends
change: a ``COMMIT_ESTIMATE`` granted while a frame is received, and OK for
a clear first seen in the first cycle with ``west_ready`` high after a core
reset. It now expects REFUSED, and IN_RESET in that cycle with OK one cycle
later; both boundaries are still swept.

The new run ``rules`` (``eco/rules_bench.patch``) was written from the
documents by someone who did not write the mends.

The run rules before and after the mends
----------------------------------------

``tests/rules_before_after.sh`` builds the bench of both copies with and
without ``tests/rules_faults.patch``, which puts the five faults back:

.. code-block:: text

   eco    faulty  ring_reset_pulse       FAIL  BENCH FAIL rules at 8828.2 ns: SKIP cut by a 0.8 ns ring reset at edge 2 from its last byte: SEQUENCE 00040004
   eco    faulty  commit_estimate_order  FAIL  BENCH FAIL rules at 2938.2 ns: COMMIT_ESTIMATE of E0 while frame 0 fills S0 answered 0, not REFUSED
   eco    faulty  commit_source_sof      FAIL  BENCH FAIL rules at 10998.2 ns: COMMIT_SOURCE of S0 at edge C, discarded west_sof at C-1: answered 6
   eco    faulty  rowsum_window_sof      FAIL  [5753000] %Error: sce_bin.sv:389: Assertion failed in sce_tb.dut.u_bin.window_only_when_idle: 'assert' failed.
   eco    mended  all cases              pass  [428478.2 ns] rules: done after 493638 clk cycles
   metal  faulty  ring_reset_pulse       FAIL  BENCH FAIL rules at 8438.2 ns: SKIP cut by a 0.8 ns ring reset at edge 2 from its last byte: SEQUENCE 00040004
   metal  faulty  commit_estimate_order  FAIL  BENCH FAIL rules at 2868.2 ns: COMMIT_ESTIMATE of E0 while frame 0 fills S0 answered 0, not REFUSED
   metal  faulty  commit_source_sof      FAIL  BENCH FAIL rules at 10998.2 ns: COMMIT_SOURCE of S0 at edge C, discarded west_sof at C-1: answered 6
   metal  faulty  rowsum_window_sof      FAIL  [5752000] %Error: sce_bin.sv:389: Assertion failed in sce_tb.dut.u_bin.window_only_when_idle: 'assert' failed.
   metal  mended  all cases              pass  [401348.2 ns] rules: done after 501685 clk cycles

On the RTL before the mends the first trial of ``ring_reset_pulse`` already
fails, so the hang (fault B of RF-1) is not reached there. With a variant of
the case that goes on after a failure, the double execution came at 63 of
137 placements and widths, and the hang once in about 140 trials, at +2
edges with a 0.8 ns pulse, with ``one_access_at_a_time`` firing; with the
mends neither came. The same run in the team's simulator gave BENCH PASS
on both mended copies and failed every case on the 1.4 copy before the
mends.

On the final netlists of 1.1 and 1.4, rebuilt at ``e58aaa1`` in a second
checkout (DEFs ``eab2c77c8d38`` and ``d5de6e0938be``, those of R30),
``tests/rules_old_netlists.sh`` ran each case as a run of its own through
sign-off's ``gatesim`` (synthesized and final netlist, three random starts
and all ones) in 4 minutes:

.. code-block:: text

   ring_reset_pulse       2 items, 0 passed
   commit_estimate_order  2 items, 0 passed
   commit_source_sof      2 items, 0 passed
   rowsum_window_sof      2 items, 0 passed

for both releases, every item failing from all four starts. A netlist has
no assertions, so there ``rowsum_window_sof`` fails on the BUSY answer of
RF-4 (``row sums word 5 with slice 1 written at edge C, a discarded west_sof
at C-1: answered 1``), and the assertion of RF-5 is seen on the RTL alone.

Layouts
-------

Both releases were built with the stage scripts at the pinned thread count
(8), in about 2.5 minutes each. The first build of each closed on the
flow's timer, and sign-off's logic, timing and layout checks passed on both.
Three things were then mended before the releases were signed off:

* ``make signoff`` from a fresh clone of ``7c9dac9`` rebuilt both layouts
  bit for bit (DEFs ``d20b56330fa2`` and ``90b22b904d0e``, equal to those of
  the working build), and every own check passed on both. Its sign-off runs
  stopped at once: a run with both ``--record`` and ``--release`` is refused
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write
  it in a run of your own``), so the record and the release bars are now
  separate runs. The ``--record`` runs started from that build then failed
  ``drc`` and ``lvs`` for a missing GDS: ``r15-gds`` and ``r16-gds`` stood
  under ``.PHONY``, which skips the pattern rule, so no GDS was written
  (``a41fe87``).
* ``make views`` found 148 of 168 pins of the first 1.5 layout away from
  ``doc/pin_map.csv``: the floorplan of 1.0 places pins from the netlist,
  which the mends changed. 1.5 now takes the floorplan of the grade, which
  places every pin from the pin map (``a4ff5a0``).
* That layout failed ``electrical`` on twelve pins of the scan enable tree
  (0.333 ns against 0.32 ns at SS, behind an INVx1 driving twelve
  inverters). Both modes hold ``scan_en`` constant by case analysis, so the
  flow's own timer saw no slew there (its report gave 36 ps at that pin). The
  global-route stage of 1.5 now lifts that case while it repairs slew and
  load (``e826fb2``). A first try with a 10% slew margin left the tree as it
  was, since the margin cannot act on a net without slew.

================================ ================== ================== ==================
Layout of 1.5                    pins from netlist  pins from map      scan_en repaired
================================ ================== ================== ==================
DEF                              ``d20b56330fa2``   ``e17945b932be``   ``f1bb61f06301``
Setup at SS (flow / sign-off)    +25.4 / +27.5 ps   +32.8 / n/a        +29.0 / +30.5 ps
Hold at FF (flow / sign-off)     +13.5 / +9.4 ps    +11.9 / n/a        +11.6 / +10.4 ps
Sign-off electrical              pass               12 pins over       pass
Pin map                          148 pins off       equal              equal
================================ ================== ================== ==================

Sign-off
--------

On the build at ``e826fb2`` (1.5) and ``7c9dac9`` (1.6, whose layout no
later commit changes), two runs side by side with five jobs each::

  signoff run signoff/sce_r15.toml -j 5 --record --out build/signoff/sce_r15
  signoff run signoff/sce_r16.toml -j 5 --record --out build/signoff/sce_r16

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1583 s
   PASS  mutants      2 of 2 items passed, 1720 s
   SIGNOFF PASS sce_r15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  gatesim      24 of 24 items passed, 987 s
   PASS  drc          3 of 3 items passed, 1533 s
   PASS  mutants      2 of 2 items passed, 1669 s
   SIGNOFF PASS sce_r16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run took 28 to 29 minutes. ``runs/signoff.csv`` gains the rows of
``sce_r15`` and ``sce_r16``. Sign-off's mutants left no survivor on either
level (28 of 30 and 19 of 20 caught, the others proved equivalent), and
``rtl`` rests 584 (1.5) and 582 (1.6) of 25,048 compare points on random
cycles. ``gatesim`` ran ``rules`` with every other run on both netlists of
each level. The release bars followed, each beside another run::

  signoff run signoff/sce_r16.toml --release -j 5 --out build/signoff/release_r16
  signoff run signoff/sce_r15.toml --release -j 5 --out build/signoff/release_r15

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce_r16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce_r15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 29 (1.6) and 35 (1.5) minutes; every recorded figure was measured
again and equals the record.

================================ ================ ================
Figure (sign-off)                1.5              1.6
================================ ================ ================
Setup slack at SS / TT / FF      +30.5 / +153.0 / +19.6 / +127.3 /
                                 +205.5 ps        +177.6 ps
Hold slack at SS / FF            +26.7 / +10.4 ps +12.8 / +5.1 ps
Least FF hold end                ``scan_in[6]``   ``scan_in[5]``
Shift setup at SS                +598.4 ps        +582.2 ps
Port skew                        17.7 ps          9.0 ps
Power on the busy workload       138.9 mW         151.4 mW
Static IR drop, VDD / VSS        0.76% / 0.84%    0.86% / 0.93%
Synthesized / placed cells       33,264 / 44,956  33,332 / 46,827
Spare cells                      none             1,491
================================ ================ ================

make signoff
------------

From a fresh clone of ``16b0e3d`` (the release commit plus the link reset
check, CI and records), with ``build/`` linked to an empty folder::

  make signoff

It took 34 minutes and ended with exit 0: both layouts bit for bit those
above, the own checks passed on both (``Own checks passed`` twice, the link
reset check among them), and both sign-off runs, which compare the record,
passed:

.. code-block:: text

   SIGNOFF PASS sce_r15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sce_r16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   peak_used_gb 23.6
   peak_sce_r15_gb 14.6
   peak_sce_r16_gb 14.8
   DEF build/r15/6_final.def sha256 f1bb61f06301
   DEF build/r16/6_final.def sha256 90b22b904d0e

Views and own checks
--------------------

``make views`` wrote the views of both releases; each pin map equals
``doc/pin_map.csv`` (169 lines), and the fast timing models passed the
corner check (largest FF/SS ratio 0.580 for 1.5 and 0.577 for 1.6). The own
checks passed on 1.6 in the ``make signoff`` of ``7c9dac9`` and on the final
1.5 layout after ``e826fb2``:

.. code-block:: text

   PASS scan shift: 8 of 8 chains, 7448 flops (build/r15/6_final.def)
   PASS reset X: west_ready, north_ready, east_valid and ring_out_valid known and as specified (rtl 0 of 621, netlist 0 of 621 checks failed)
   PASS layout: 0 failed; utilization 55.0%, 0 wires in the keep-out, 49403 nets routed (build/r15/6_final.def)
   PASS SLVT share: SLVT 11.5% of 44956 cells, limit 32% (build/r15/6_final.def)
   PASS coefficient fetch: ring index to lane operand in 4 edges, wanted exactly 4, 8 banks x 8 lanes (build/r15/6_final.def)
   PASS frame cycles: 11,521,002 cycles a frame, limit 11,525,000, run took 121 s
   PASS planned size: 33,281 cells synthesized, plan 50,000, limit 75,000 (build/r15/synth/results.txt)
   PASS SLVT share: SLVT 12.8% of 46827 cells, limit 32% (build/r16/6_final.def)
   PASS frame cycles: 11,520,950 cycles a frame, limit 11,525,000, run took 134 s
   PASS spares: 84 islands (39 grid, 39 unit, 5 cover, 1 ring cover), 1491 cells, every clk register within 30 um of an island (worst 27.07 um), within 30 um of a spare of every kind (worst 29.00 um), every ring_clk register within 30 um of ring flops (worst 25.49 um), spares with inputs tied and outputs open; 128 of 135 register buses of 16 bits and more find a complex spare for each bit (build/r16/6_final.def)

The other own checks of 1.6 (scan shift, reset X, layout, fetch, size)
passed as well. The spare plan of 1.6 keeps the weakness of 1.3: 7 of 135
register buses lack a complex spare per bit within 30 um.

Continuous integration
----------------------

From a fresh clone of ``bd59283``, with an empty ``HOME`` and beside the
release run of 1.5, ``.ci/run`` passed (exit 0) in 9 minutes 29 seconds: the
model's 55 unit tests, the two four-lane runs, sign-off ``lock,design,bench``
on the 1.0 RTL and on 1.6, ``lock,design,bench,coverage,mutants`` on 1.5,
both flows through placement with ``--early`` and the floorplan check, the
equivalence of 1.5's placed netlist with its RTL (EQUIVALENT), the spare
check of 1.6, and the sixteen hand-made mutants of the clear command, all
caught. After the link reset check joined it, CI at ``80a9126`` failed
(exit 2): the check ran before placement, found no layout and failed, as a
check that cannot run must. With it moved after placement, CI at
``793b09d`` from a fresh clone with an empty ``HOME`` passed in 8 minutes 35
seconds, the check passing on both placed layouts and failing on its bad
input.

Not done
--------

* No run of ours or of sign-off can show the split that RF-2 mends: the
  simulators resolve every sample to one value. ``check-link-reset``, added
  after the runs above, stands in: it passes on the synthesized and final
  netlists of 1.5 and 1.6, fails on those of 1.1 and 1.4 (38 ring-node
  registers reached by the core reset) and on its hand-made bad input.
* ``rules`` ran with eight lanes only.
* The scan enable repair is in the global route stage of 1.5 alone;
  ``flow/fast/global_route.tcl`` has none, and 1.6 passed without it.
* The vectorless IR estimate was not run. The clock arrival of 1.6's spare
  flops was measured after the runs above (``make r16-spare-clocks``): 76
  flops on leaves within 1.3 ps of their leaf's registers, and 78 behind
  island buffers 32.9 to 59.6 ps later at SS (up to 29.3 ps at FF), against
  34 to 55 ps in 1.3.
* Releases 1.0 to 1.4 were not signed off again here; their layouts were
  rebuilt at ``e58aaa1`` only for ``tests/rules_old_netlists.sh``, with the
  DEFs of R30.
