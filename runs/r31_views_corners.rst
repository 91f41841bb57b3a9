R31: views of all five layouts, with a check of the fast timing model
=====================================================================

Commit ``a635422`` (the views check) on ``dad18d8``, in a checkout whose
``build/`` was linked to an empty folder. The layouts were rebuilt by the
lanes of ``make signoff`` without its sign-off runs, then the views were
written::

  make eco-sources metal-sources
  make -j 8 -O -k signoff-base signoff-spare-metal signoff-grade
  make views
  make views VIEW_BUILD=build/sce
  make check-view-corners-bad VIEW_BUILD=build/metal

No sign-off run was made: the layouts are the same as R30's, which signed
them off.

Why
---

A timing model written in a session with several corners loaded takes the
slow corner's clock-to-output into the fast model, which hides hold misses
at the top. ``flow/views.tcl`` writes each corner in a session of its own,
and R14 and R27 had read one arc by hand to show it. ``make views`` now
checks it on every layout: ``scripts/check_view_corners.py`` reads the
clock-to-output arcs (the first entry, smallest slew and load, of each
``cell_rise`` and ``cell_fall`` table of a ``rising_edge`` or
``falling_edge`` arc) of both models and fails unless both hold the same
arcs, at least one, and every FF arc is at most 0.9 times its SS arc. A
model that cannot be read fails the check.

Results
-------

The lanes took 465 s and rebuilt every DEF bit for bit:

.. code-block:: text

   build/sce/6_final.def   edac417ef523   (1.0)
   build/eco/6_final.def   eab2c77c8d38   (1.1)
   build/fast/6_final.def  dae20c6a0337   (1.2)
   build/spare/6_final.def 1ed67320dcc5   (1.3)
   build/metal/6_final.def d5de6e0938be   (1.4)

The layout pictures came out equal to the committed ones. Both ``make
views`` passed (45 s and 14 s), each pin map equal to ``doc/pin_map.csv``
(169 lines), and the check passed on all five layouts, 136 arcs in each
model:

========= ===================== ======================== ==========================
Release   Largest FF / SS ratio  At (FF against SS, ps)   ``east_valid`` rise (ps)
========= ===================== ======================== ==========================
1.0       0.584                 ``west_ready`` fall,     201.9 against 352.7
                                231.5 against 396.4
1.1       0.583                 ``west_ready`` fall,     203.9 against 356.6
                                233.3 against 400.2
1.2       0.581                 ``west_ready`` fall,     176.7 against 306.7
                                212.1 against 365.1
1.3       0.579                 ``west_ready`` fall,     176.1 against 315.5
                                184.5 against 318.6
1.4       0.579                 ``west_ready`` fall,     176.1 against 315.5
                                184.5 against 318.6
========= ===================== ======================== ==========================

The figures of R14 and R27 for ``east_valid`` were read at other table
entries and are not the same figures.

``make check-view-corners-bad`` gives 1.4's SS model as the FF one; the
check fails on every arc (ratio 1.000, first ``east_data[0]`` fall, 309.1
against 309.1 ps), as it must.

Not done
--------

The bad input is the slow model given as the fast one, not a model written
with both corners loaded; no such model was written. The check compares
the first table entry only, and reads no setup or hold arc of the inputs.

Continuous integration
----------------------

``.ci/run`` ran from a fresh clone of ``75f1464`` (this record's commit
before this section) with an empty ``HOME`` and ``build/`` linked to an
empty folder, alone on the machine: it passed (exit 0) in 435 s, SIGNOFF
PARTIAL (``--only``, as intended) for the five configurations' early and
function runs, and the hand-made mutants of the clear command all caught.
