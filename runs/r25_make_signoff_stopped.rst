R25: make signoff at 4a9ce00, stopped
=====================================

The first ``make signoff`` with release 1.3, from a fresh clone of commit
``4a9ce00`` and an empty build folder, with 8 threads::

  make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=8

It built the four layouts in two lanes side by side (1.0 and its ECO, and
the two grades) and then began the sign-off runs, one at a time because of
``--record``, beside the own checks. The DEF hashes:

.. code-block:: text

   build/sce/6_final.def    edac417ef523   as in R14 to R22
   build/eco/6_final.def    eab2c77c8d38   as in R17 to R22
   build/fast/6_final.def   dae20c6a0337   as in R20 C to R22
   build/spare/6_final.def  901feddbe623   R24 layout E

So the grade's layout was unchanged by the comments moved in its stage
scripts and by the spare hook-up in its clock tree step, which finds no
spare flop there. 1.0 and 1.1 passed sign-off, and the own checks passed on
1.0, 1.1 and 1.2:

.. code-block:: text

   SIGNOFF PASS sce
   SIGNOFF PASS sce_eco
   Own checks passed   (own-checks, eco-own-checks, fast-own-checks)

A sign-off run of the same 1.3 layout beside it (without ``--record``)
failed the clock slew (R24), so the run was stopped during 1.2's sign-off,
before 1.3's own checks. 1.3 was changed (R24 F) and signed off again in
R27. The sign-off runs of R25 took 50 and 40 minutes on a machine shared
with CI and the trial runs, which is why R27 runs the four side by side.

Beside R25, ``.ci/run`` passed from a fresh clone of ``76d0570`` with
``HOME`` unset in 967 s (16.1 minutes), the six lanes of ``make ci`` side by
side, against 31.7 minutes in R22. ``make views`` on R25's build wrote the
views of 1.1, 1.2 and of layout E; all three pin maps equal
``doc/pin_map.csv``.
