R18: release bars on the ECO layout
===================================

With R17's figures recorded in ``runs/signoff.csv`` and nothing in
``signoff/pending``, we ran the sign-off command of release 1.1 with the
release bars on the ECO layout that ``make signoff`` had made in R17, in the
same clone of commit ``d4bab30``, with 8 cores::

  signoff run signoff/sce_eco.toml --release -j 8 --out build/signoff/release_eco

It took 25 minutes and exited 0. Every check gave what it gave in R17, and
the record check compared the run's figures with the ``sce_eco`` rows of
``runs/signoff.csv``, 19 items::

  PASS  frozen       7 of 7 items passed, 229 s
  PASS  drc          3 of 3 items passed, 1370 s
  PASS  mutants      2 of 2 items passed, 1473 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four checks that do not apply are those of R15 but ``frozen``, which
now compares the ECO layout with the routed 1.0 database and passes. The
notes are those of R17: typical-only macro views, glitch power left out,
124 of the 616 DRC windows, the three surviving mutants of 1.0, and 582 of 25,045
RTL compare points resting on random cycles.

This run is the sign-off of release 1.1 (``doc/release.rst``). Release 1.0
keeps R15 as its release run; R17 signed it off again from the same
sources without the release bars.
