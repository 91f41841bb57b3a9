R12: five more draws of the DRC windows
=======================================

The sign-off DRC deck judges a sample of the die: 124 of its 616 windows of
10 um, drawn from the run's seed. R09 judged one draw. We ran the ``drc``
check twice more with other seeds on the closed layout, each into its own
folder, at 4 cores each, and three more after R14::

  signoff run signoff/sce.toml -D build=build/repeat_a --only drc --seed 2 -j 4 --out build/signoff/drc_seed2
  signoff run signoff/sce.toml -D build=build/repeat_a --only drc --seed 3 -j 4 --out build/signoff/drc_seed3

``build/repeat_a`` holds the layout of R09 and R11, bit for bit the same DEF
(SHA-256 ``edac417ef523``), built from commit ``042226f`` with 8 threads.
Each run took about 17 minutes::

  PASS  drc          3 of 3 items passed, 1050 s     (seed 2)
        note: the deck ran on 124 of the die's 616 windows; --seed draws others
        note: 181748 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 1025 s     (seed 3)
        note: 181596 markers lie in 18 rules that stock blocks break too, and are not judged

======================== ============ ============ ============
Draw                     R09 (final2) seed 2       seed 3
======================== ============ ============ ============
Windows judged           124 of 616   124 of 616   124 of 616
Judged markers           0            0            0
Stock markers            185,599      181,748      181,596
Stock rules hit          18           16           18
GDS against the database equal        equal        equal
======================== ============ ============ ============

The stock markers are the classes that the kit's own blocks break too. Most
are the grid's via arrays under wide straps (V2.M3 to V7.M8 AUX.2, about
170,000 in each draw), then M1.S.2 and LIG.S.4-5 of the cells' abutment
(about 8,000), M4.S.5 and M5.S.5 (about 2,900) and 170 to 190 of M8.S.8
between the M8 straps. No draw met a rule outside those classes.

After R14 we drew three more on the layout that ``make signoff`` had
rebuilt there (the same DEF, SHA-256 ``edac417ef523``), in the R14 clone of
commit ``43ecd45``, at 4 cores each and side by side::

  signoff run signoff/sce.toml -D build=build/sce --only drc --seed 4 -j 4 --out build/signoff/drc_seed4
  (and seeds 5 and 6)

  PASS  drc          3 of 3 items passed, 989 s      (seed 4)
        note: 187589 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 1040 s     (seed 5)
        note: 191895 markers lie in 18 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 987 s      (seed 6)
        note: 188016 markers lie in 18 rules that stock blocks break too, and are not judged

Again no marker fell outside the stock classes, which had the same make-up
as above (175,000 to 179,000 under the via arrays, 172 to 185 of M8.S.8).

Each draw covers a fifth of the die, and we did not work out how much the
six draws (R09's and these five) overlap. If the draws were independent,
about three quarters of the windows would have been judged at least once;
the rest of the die may never have been. A whole-die run of the deck was not
made.
