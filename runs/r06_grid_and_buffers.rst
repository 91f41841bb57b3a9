R06: grid B, macro clock buffers, port and test-pin buffers
===========================================================

The flow with grid B (R05), the macro clock buffers and the port buffers of
R04 reached GDS with 0 router violations:

========== ========= ========================
Stage      WNS (ps)  Hold (ps)
========== ========= ========================
cts        +7.3      +25.0
groute     +28.4     +18.1, overflow 0
final      +13.8     +18.5 (FF); shift +610.6
========== ========= ========================

A quick sign-off of crossings, clocks, electrical, macros, grid and
structure passed clocks, macros, grid and structure, and failed:

::

  crossings   99 crossings with no [[crossing]] entry
  electrical  slew/func/SS 0.5813 ns (at most 0.32) at u_engine.u_blend.u_hold_gate.u_icg/SE, 15 pins

``test_mode`` and ``scan_en`` are held by case analysis in both modes, so
design repair passed their nets by and the port buffering skipped them;
``test_mode`` drove 75 clock gates straight from its port. The clock-tree
step now lifts the case analysis on them for one design repair and reads
the constraints again after it. The crossings were listed in the sign-off
configuration with their schemes and reasons.

A later build of the same flow ended with FF hold at -2.3 ps after
extraction: hold repair at global route had reached +25 ps, but detailed
placement, fill and a new global route took it to +5.9 ps, and one hold
buffer drove a long wire with a 409 ps slew. Hold is now repaired a second
time on the routes of the new cells, and design repair runs after it.
