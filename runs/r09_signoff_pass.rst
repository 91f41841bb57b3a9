R09: sign-off pass
==================

With the obsolete pending row removed (R08), the whole sign-off command ran
again on the same build, without ``--record`` (``signoff run
signoff/sce.toml -D build=build/sce -j 8 --out build/signoff/final2``,
about 35 minutes)::

  PASS  gatesim      24 of 24 items passed, 1380 s
  PASS  drc          3 of 3 items passed, 1535 s
        note: the deck ran on 124 of the die's 616 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1650 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of R08 (setup +30.7 ps at SS, hold +5.8 ps at FF,
shift +627.2 ps, IR drop 0.84%, 129.1 mW, 44,497 placed cells, 54.9%),
and the record check found every figure within 2% of ``runs/signoff.csv``.
The project's own checks passed on this build in R08.

The build came from ``make signoff``, which rebuilt every stage from an
empty build folder; that command's own sign-off step had stopped on a stale
lock and its layout check had crashed (both in R08), so ``make signoff`` has
not yet run through in one piece since those fixes. The project item
``planned_cells`` stays in the pending list, because the locked limits give
twice the specification's planned cell count.
