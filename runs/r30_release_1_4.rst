R30: release bars of 1.4, and make signoff on five layouts at ead4472
=====================================================================

Two runs, started side by side. They finish what R29 left open: its
sign-off runs of 1.0 and 1.2, and the release bars of 1.4.

Release bars of 1.4
-------------------

On R29's build of the release commit ``d54c4c5`` (its fresh clone, with the
record that R29's 1.4 run wrote, equal to ``runs/signoff.csv``)::

  signoff run signoff/sce_metal.toml --release -j 3 --out build/signoff/release_metal

The run took one of the three sign-off slots of the ``make signoff`` below
(the same lock files), so that no more than three runs were on the machine
at once. It took 79 minutes:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 349 s
   PASS  lvs          7 of 7 items passed, 550 s
   PASS  rtl          7 of 7 items passed, 1452 s
   PASS  slack        42 of 42 items passed, 1482 s
   PASS  bench        15 of 15 items passed, 1488 s
   PASS  ir           2 of 2 items passed, 1900 s
   PASS  gatesim      22 of 22 items passed, 3279 s
   PASS  drc          3 of 3 items passed, 4382 s
   PASS  mutants      2 of 2 items passed, 4722 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sce_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

(The other 19 checks passed as well; ``not_run`` in its report is empty.)
Every recorded figure was measured again and equals the record: setup
+9.875 ps, hold +14.168 ps, 151.51 mW, 553,760 um of wire, 33,130
synthesized cells.

make signoff
------------

From a fresh clone of ``ead4472`` (release 1.4's commit plus records and
documents only), beside the project's locked limits (``signoff lock``: LOCK
PASS) and with ``build/`` linked to an empty folder::

  make signoff SIGNOFF_FLAGS=--record

It took 166 minutes and ended with exit 0. The five DEFs:

.. code-block:: text

   DEF build/sce/6_final.def sha256 edac417ef523
   DEF build/eco/6_final.def sha256 eab2c77c8d38
   DEF build/fast/6_final.def sha256 dae20c6a0337
   DEF build/spare/6_final.def sha256 1ed67320dcc5
   DEF build/metal/6_final.def sha256 d5de6e0938be

All five are bit for bit those of R29 (and 1.0 to 1.3 those of R27). The
own checks passed on all five layouts (``Own checks passed`` five times),
and our equivalence check of the routed 1.4 netlist against the 1.4 RTL
gave ``Verdict: EQUIVALENT (exit 0)``. The sign-off runs, in the order in
which they ended:

.. code-block:: text

   SIGNOFF PASS sce_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sce_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sce_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv`` with the same figures: the file
did not change. Sign-off's figures of each layout:

========== ========== ========== ========== ============== ===========
Release    Setup (ps) Hold (ps)  Power (mW) Synth. cells   Wire (um)
========== ========== ========== ========== ============== ===========
1.0        +30.7      +5.8       138.8      32,664         539,342
1.1        +31.5      +6.0       139.0      33,188         549,919
1.2        +20.8      +15.2      151.1      33,687         554,552
1.3        +10.2      +14.3      151.5      33,687         553,199
1.4        +9.9       +14.2      151.5      33,130         553,760
========== ========== ========== ========== ============== ===========

Timing and memory
-----------------

The 1.3/1.4 lane built 1.3 and 1.4 in 12 minutes, and their runs took the
first two slots; the release run above held the third until minute 79, when
the run of 1.0 took it, and those of 1.1 and 1.2 followed at minute 89. Each
run took 70 to 77 minutes. ``scripts/memory_watch.py``
(``build/signoff/memory.txt``) counts only this checkout's runs:

=============== ============== ==========================
Release         Peak (GB)      At (s after make's start)
=============== ============== ==========================
1.0             13.3           5769
1.1             15.5           5980
1.2             13.2           7160
1.3             13.8           2233
1.4             15.1           2223
=============== ============== ==========================

The machine's peak, 41.2 of 47.2 GB at second 2228, came while the runs of
1.3 and 1.4 (28.7 GB), the release run of the other checkout, and the lanes
that built 1.0, 1.1 and 1.2 were all on the machine. That is 6 GB of
margin; with three sign-off runs at once and the lanes done, R29 peaked at
36.6 GB.

Continuous integration
----------------------

After both runs, alone on the machine, ``.ci/run`` ran from another fresh
clone of ``ead4472`` with an empty ``HOME`` and ``build/`` linked to an
empty folder. It passed (exit 0) in 15 minutes 1 second: the seven lanes of
``make ci``, with SIGNOFF PARTIAL (``--only``, as intended) for the five
configurations' early and function runs, and the 16 hand-made mutants of
the clear command all caught. The 26 minutes of the last CI run before it
(at ``4e65b9d``) came with other runs beside it on the machine.
