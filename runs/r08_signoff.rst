R08: whole sign-off run of the hand-over layout
===============================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt every stage from an empty
build folder to GDS (about 3 minutes on 8 threads) and ran the project's
own checks. Its sign-off step stopped at once, because a stale lock of an
earlier, interrupted run held the default output folder; the same command
was then run by hand on that build (``signoff run signoff/sce.toml -D
build=build/sce -j 4 --out build/signoff/final --record``, 47 minutes).

::

  SIGNOFF FAIL sce (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  record   fail pending/run: nothing fails under the pending row sce:record:run: remove the row
  PASS  drc      3 of 3 items passed, 2399 s
        note: the deck ran on 124 of the die's 616 windows; --seed draws others
  PASS  gatesim  24 of 24 items passed, 2038 s
  PASS  mutants  2 of 2 items passed, 2645 s

Every design check passed. The one failure is the pending list itself: the
row that stood for the missing record had nothing left to cover once this
run wrote ``runs/signoff.csv``. The row was removed and the whole run
repeated without ``--record`` (R09).

================================== ==========================================
Figure                             Value
================================== ==========================================
Setup slack, func                  SS +30.7 ps, TT +156.0, FF +208.3
Setup slack, shift                 SS +627.2 ps, TT +710.7, FF +754.6
Hold slack, both modes             SS +18.4 ps, TT +13.3, FF +5.8
Clock latency, skew, port skew     286 ps (SS), 40 ps, 22 ps
Clock slew at the registers (TT)   24.8 ps
Power on ``workload`` (TT)         129.1 mW, of which macros 119.2 mW
Static IR drop                     0.84% (5.9 mV), worst rail
Routing                            0 violations, 539,342 um, 514,300 vias
Die, core, utilization             272.70 x 218.16 um, 270.0 x 216.0 um, 54.9%
Cells                              32,664 synthesized, 44,497 placed
Cell area                          6,358 um2 (macros 25,434 um2)
================================== ==========================================

The project's own checks passed on the same build: scan shift through all
eight chains (7,397 flops), reset X on the RTL and the netlist, the layout
targets (54.9%, no M1 to M5 wire in the keep-out, 49,020 nets routed), SLVT
10.8% of 44,497 cells, the fetch in exactly four edges for every bank and
lane, 11,521,025 cycles a frame and 32,681 synthesized cells. The layout
check first crashed on the routed DEF, because it read routing points as
pins; it was fixed and rerun.

Not checked: the DRC deck samples a fifth of the die's windows, and other
draws were not run. The fakeram views are abstracts with typical timing
only, so timing, power and IR figures are estimates. The vectorless IR
estimate next to the keep-out (3.1% on VDD, 3.9% on VSS, R05) stays above
the limit for a kernel that keeps every lane busy, which the sign-off
workload does not.
