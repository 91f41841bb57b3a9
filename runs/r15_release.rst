R15: release bars on the R14 build
==================================

With R14's figures recorded in ``runs/signoff.csv`` and nothing in
``signoff/pending``, we ran the sign-off command with the release bars on
the build that ``make signoff`` had made in R14, in the same clone of
commit ``43ecd45``, with 8 cores::

  signoff run signoff/sce.toml -D build=build/sce --release -j 8 --out build/signoff/release

It took 22 minutes. Every check gave what it gave in R14, and the record
check now compared the run's 18 recorded figures with ``runs/signoff.csv``::

  PASS  drc          3 of 3 items passed, 1201 s
  PASS  mutants      2 of 2 items passed, 1282 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` marks the run as a release with no check left out. The
five checks that do not apply are the same as in R14: nothing is frozen,
the kit has no antenna rules, no view is rebuilt from another source, no
macro is a hardened block, and no fault injection is listed. The notes of
the run are those of R14 (typical-only macro views, glitch power left out,
124 of 616 DRC windows, the three surviving mutants). Among them the
``constrained`` check notes that ``rst_n`` and ``ring_rst_n`` are timed by
``set_max_delay`` alone, with no port budget of the limits file.

This run is the sign-off of release 1.0 (``doc/release.rst``).
