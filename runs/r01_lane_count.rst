R01: lane count at the first synthesis
======================================

The specification plans about 50,000 cells and lets ``LANES`` be 4 to 8
after a trial synthesis. We synthesized the full RTL at the slow corner with
both values (``make synth`` and ``make synth BUILD=build/lanes4
RTL_PARAMETERS="LANES 4"``):

====== ======= ========= ============ ===================================
LANES  Cells   Registers Area (um2)   Timing by the synthesis estimate
====== ======= ========= ============ ===================================
8      32,772  7,400     29,944       met with 1 ps to spare
4      25,284  6,057     28,858       met with 5 ps to spare
====== ======= ========= ============ ===================================

Eight lanes come nearest 50,000 cells, and they are also the only count
that serves 90 complex frames/s, so ``LANES`` stays 8. The block is smaller
than planned because the blend is serial (one 61-bit add a cycle over about
145 cycles a cell) and the lanes hold no more than their products and
accumulators. The area includes 25,434 um2 of macros.

The threshold mix after synthesis was 7,046 LVT, 1,990 SLVT (6.1%) and
23,719 RVT cells, because synthesis prices leakage and keeps RVT wherever
timing allows.
