R23: vectorless IR drop of the three layouts
=============================================

Sign-off judges static IR drop on the bench's busy workload, a simulation
without cell delays, so glitch power and data denser than the bench's are
left out. The stand-in for them was R05's vectorless estimate, made at
placement with a script that was not kept: 3.1% (VDD) and 3.9% (VSS) beside
the keep-out for 1.0, over the 3% limit, and about 4.2% for the 1.25 GHz
grade by scaling, not run. R23 runs a vectorless estimate on the routed
layouts with a committed script, ``flow/ir_vectorless.tcl``
(``make ir-vectorless``, ``make fast-ir-vectorless``):

- power at TT (0.7 V) on extracted wires, with every input toggling 0.1 times
  a clock period and the activity spread through the logic, registers and
  clock tree included; the macros' power comes from their Liberty views;
- each rail solved from the feed points of ``make bumps`` (the sources that
  sign-off reads), each a 1 um square on the M9 strap under a bump;
- M8 and M9 at 0.4 ohm a square (0.01 kohm/um at their 0.04 um width), which
  the kit leaves without resistance and sign-off reads so.

The layouts are those of R22's ``make signoff`` (``build/sce``,
``build/eco`` and ``build/fast``, commit ``67adfcc``). The ECO's layout has
the grid and bumps of 1.0, so it was run with the same script on 1.0's
feed points. The figures below came from the script run by hand on those
databases; ``make ir-vectorless`` and ``make fast-ir-vectorless``, run later in
R22's clone at ``7627d8c``, gave the same figures for 1.0 and the grade.

=================== ========== ========== ================= ================= ==================
Layout              Power (mW) Macros     VDD drop          VSS drop          Worst VSS point
=================== ========== ========== ================= ================= ==================
1.0 (1.152 GHz)     144.0      58.2       11.3 mV, 1.62%    14.0 mV, 2.00%    (141.2, 101.5)
1.1 (1.152 GHz)     145.0      58.2       11.3 mV, 1.62%    14.1 mV, 2.01%    (141.2, 101.5)
1.2 (1.25 GHz)      165.0      62.9       15.1 mV, 2.16%    16.2 mV, 2.32%    (132.4, 105.8)
=================== ========== ========== ================= ================= ==================

Against sign-off on the busy workload (R21: 1.0 0.81/0.85% at 138.8 mW, the
grade 0.89/0.91% at 151.1 mW), the vectorless case puts about eight times as
much power into the combinational logic (62 mW against 7.3 mW in 1.0), and
its drop is about two and a half times as large. Every layout stays under
the 3% limit, the grade with 0.68 points to spare on VSS.

.. figure:: r23_ir_fast.png

   The 1.25 GHz grade, VDD left and VSS right, from no drop (dark blue) to
   3% (red); grey has no supply pin (macros, keep-out). Made by
   ``scripts/ir_map.py`` from the script's voltage files.

The drop builds up in the MAC lanes between and below the kernel banks and
just above and below the keep-out, where no bump may sit; the grade's worst
VSS point is 6 um above the keep-out's top edge.

What moves the figure
---------------------

Three runs of the script on the 1.0 layout with one setting changed:

============================================ ============ ============
Change                                       VDD          VSS
============================================ ============ ============
none (as above)                              1.62%        2.00%
feed points 0.2 um instead of 1 um           1.64%        2.02%
M8, M9 at 4.0 ohm a square (ten times)       7.20%        10.18%
M8, M9 at 0.04 ohm a square (a tenth)        0.89%        0.94%
1.0's placed database, placement parasitics  2.06%        2.86%
============================================ ============ ============

The resistance of M8 and M9, which the kit does not give, moves the result
most; the size of a feed point hardly at all. At placement, before the clock
tree and with estimated wires, the same script gives 2.06/2.86% on 1.0, closer
to R05's 3.1/3.9%. R05's script and its M8/M9 values were not kept, so why
its figures are higher still is not known; the figures above replace them.

The script stops with an error if a rail has no feed points, if the power
report has no total or macro line, or if a voltage file has no pin: run on
a copy of the 1.0 bumps without the VSS line, it solved VDD and then failed
with ``no sources.VSS``, exit 1.

Notes: this is an estimate beside sign-off, not a sign-off check. The
activity of 0.1 at every input is a convention, not a measured workload;
the macros' power is their estimated Liberty power (58.2 mW in 1.0 at TT,
against the specification's estimates that sign-off uses); and 16 macro
supply pins of each rail have metal that the solver takes as joined to
their nearest grid shape (its warning PSM-9101), as in the sign-off grid.
