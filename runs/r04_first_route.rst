R04: first clock tree and route
===============================

The first pass from the placed database (R03) through the clock tree, global
and detailed routing to a merged GDS used the placement's power grid: M8 and
M9 straps of 1.6 um every 5.4 um per net, and M2 to M8 stacks two cuts wide.
The SRAM clock pins were hung on the nearest leaf net of the register tree
after the tree was built.

========== ========= ========= ======================== =====================
Stage      WNS (ps)  TNS (ps)  Hold (ps)                Other
========== ========= ========= ======================== =====================
place      +15.6     0         -8.1 (ideal clocks)      35,991 cells
cts        +21.0     0         +15.0 (FF)               3,176 hold buffers
groute     +15.7     0         +4.2                     overflow 0
route                                                   0 router violations
final      +20.6     0         +4.1 (FF)                shift SS -3,481.6
========== ========= ========= ======================== =====================

A quick sign-off of the timing and layout groups (``--only`` slack, clocks,
electrical, sdc, constrained, exceptions, placement, routing, macros, grid)
passed slack within 0.5 ps of the flow's own report, and failed three items:

::

  clocks      slew/func/TT 100.73 ps (at most 60) at u_frame.est_slice[16]/CLK, 17 pins
  electrical  port_buffers: 10 ports meet logic with no buffer (east_ready, ring_in_data[2..7], ...)

and the shift mode missed by 3.5 ns.

Causes and fixes:

* Shift mode. The reset ports had the 4 ns tester input delay and also the
  crossing bound of 868 ps, and a maximum delay from a port counts the
  external delay, so no layout could meet it. The shift constraints now give
  the asynchronous resets no input delay, and the crossing bound covers every
  path from them.
* Clock slew. Two macros (``est_mem2`` and ``src_mem2``) were hung on leaf
  nets 61 and 77 um away, which slowed the edges of every register on those
  leaves. Each macro now gets a clock buffer of its own beside its clock pin,
  fed from the net that feeds its nearest leaf, so it sits at the leaves'
  level and loads no register net.
* Port buffers. Setup repair had removed or remapped the placement's port
  buffers. Port buffers are now inserted after the tree and kept.
