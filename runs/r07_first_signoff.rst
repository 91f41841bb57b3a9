R07: first whole sign-off run
=============================

The whole sign-off command ran on the routed block of the final flow
(``signoff run signoff/sce.toml``, out folder ``pd_full1``, 37 minutes). 26
checks passed, and three failed:

::

  SIGNOFF FAIL sce (not signed off): 26 passed; failed: gatesim, drc, record
  FAIL  gatesim  22 of 24: synth/test=resets and final/test=resets fail from seed2:
        BENCH FAIL resets at 118485.0 ns: ready or valid high while rst_n is asserted
  FAIL  drc      rule/M5.W.3: 2 markers; rule/M7.W.2: 2193 of 'Max. horizontal width of M7 : 640nm'
  ERROR record   runs/signoff.csv has no row for sce

================================== ==========================================
Figure                             Value
================================== ==========================================
Setup slack, func                  SS +28.5 ps, TT +149.2, FF +203.8
Setup slack, shift                 SS +612.8 ps
Hold slack, func                   SS +15.7 ps, TT +8.7, FF +1.7
Clock latency, skew, port skew     276 ps (SS), 35 ps, 22 ps
Clock slew at the registers (TT)   27 ps
Power on ``workload`` (TT)         129.0 mW, of which macros 119.2 mW
Static IR drop                     VDD 0.89% (6.2 mV), VSS 0.82%
Routing                            0 violations, 542,591 um, 505,837 vias
Die, utilization                   272.70 x 218.16 um, 54.9%
Cells                              32,664 synthesized, 44,709 placed
Coverage, mutants                  lines 99.2%, branches 98.4%; 93.3% and 95.0%
================================== ==========================================

Causes and fixes:

* gatesim. The bench's mid-access reset sweep asserted ``rst_n`` in the same
  time step as a ``clk`` edge, so its check of ``west_ready`` raced the reset
  synchronizer; which one ran first depended on the random start. The sweep
  now moves both reset edges to the falling ``clk`` edge after its offset.
  ``--only gatesim`` then passed 24 of 24 (out folder ``gatesim_fix``).
* drc. Both rules are broken by the macros' M4 to M8 via stacks: the grid
  generator gave them seven cuts at 0.114 um, whose M7 piece is 0.72 um
  wide against a maximum of 0.64 um. The flow now holds them to four cuts
  (R08).
* record. No run had been recorded yet.
