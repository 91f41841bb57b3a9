R28: release 1.4, the clear command and the revision in metal only
===================================================================

Release 1.4 adds ``CLEAR_COUNTS`` and the revision field to release 1.3 in
the metal layers alone, on the routed 1.3 database (layout G of R24, DEF
``1ed67320dcc5``, in ``build/spare``). The 1.4 RTL (``eco/metal_rtl.patch`` on
the 1.1 copy) synthesized with the grade's settings in 12 s: 33,147 cells
with the 17 macros, against 800 ps missed by 3 ps by synthesis's own layout
estimate, as for 1.3. The change was built with::

  make metal-synth metal-eco metal-reports metal-gds metal-equivalence THREADS=8
  signoff run signoff/sce_metal.toml -j 4 --out build/signoff/sce_metal_dev

Mappings
--------

Every mapping below comes from ``scripts/metal_map.py`` on the same two
netlists, which differ at the same 35 register inputs: the 32 count bits,
``u_ring.link_status[1]`` and ``[2]`` and ``u_ring.link_rdata[8]``. Each
was routed by ``flow/metal_eco.tcl`` with 0 router violations, and timed
by the flow (setup at SS, hold at FF).

======= ======================================= ====== ============ ========== ======================
Mapping What changed in the script              Spares Setup SS (f) Function   Outcome
======= ======================================= ====== ============ ========== ======================
(none)  the router's top layer at M5            n/a    n/a          n/a        5,510 nets with wire
                                                                               above M5 routed anew,
                                                                               172,664 violations in
                                                                               the first pass; stopped
A       random vectors only                     9      +2.6 ps      wrong      a long new wire on
                                                                               ``req_wdata[1]``; the
                                                                               status wrong (MC-1)
B       far taps through a buffer               13     +8.6 ps      wrong      same status edit as A
C       vectors near the change added           21     -261.8 ps    equivalent the status mended on a
                                                                               gate of the ring
                                                                               handshake, which then
                                                                               ran through the clear
D       only gates that feed changed inputs     21     -27.1 ps     equivalent status bit 2 behind the
                                                                               ``SKIP`` grant, from
                                                                               ``north_valid``
E       the pin's net gated by two nets that    23     +6.8 ps      equivalent released
        the new logic reads, on one spare
======= ======================================= ====== ============ ========== ======================

"Function" is our equivalence check of the routed netlist against the 1.4
RTL (``make metal-equivalence``) for C to E, and the review's forced
simulation for A and B (MC-1 in the design review). Mapping A's status edit
moved a pin of the status capture to a net that agreed with the new function
on every vector that the script drew: only 3 of 262,144 executed operation 0
with the status captured, and in all three the ``SKIP`` grant was 1. From C
on, the script adds 262,144 vectors near the 24 that showed a change.
A layout whose status logic was wrong would also have failed sign-off's
``equiv`` and gate-level runs, but we did not let it get that far.

Mapping E (the release)
-----------------------

From ``build/metal/metal_map.txt``:

.. code-block:: text

   endpoints compared 10309, changed 35; 24 of 262144 random vectors showed a change, 262144 vectors near them were added
   spares taken 23: ao21 5, buf2 6, buf4 6, inv 3, nand2 2, oa21 1
   islands: correct0 7, frame0 2, frame5 7, g04_04 2, regs 3, sequencer0 2
   nets added 23, nets that lose or gain pins 11
   beyond the reach of 30 um: 0
   signal 0: 3 cells for _14004_ of the new netlist (-), taps _00738_, _00739_, _09960_, _12260_
   signal 1: the inverse of metal_net_0, one inverter
   signal 2: 1 cells for _12401_ and +_12331_ of the new netlist (+), taps old, other0
   signal 3: 1 cells for _12250_ or +net10131 +net11122 of the new netlist (+), taps old, other0, other1
   signal 4: 5 cells for _12263_ of the new netlist (+), taps _00738_, _00739_, _12249_, _12262_

================================= ==================================== =======
Change                            Cells                                Spares
================================= ==================================== =======
29 count bits (reset factor)      AO21, AO21, NAND2 over the reset,    3 + 1
                                  the command decode and
                                  ``req_wdata[1:0]``, one BUFx4f to
                                  the 39 pins
3 count bits (true-polarity       INV of the same signal               1
reset pin)
``link_status[1]``                one AO21: the pin's net OR (two      1
                                  nets)
``link_status[2]``                AO21, INV, AO21, INV, NAND2          5
``link_rdata[8]`` (``ID`` bit 8)  one OA21                             1
taps beside their drivers         BUFx2 and BUFx4f                     11
================================= ==================================== =======

Eleven of the 23 spares are buffers that keep a far tap's long new wire off
its driver, because the taps (``req_wdata``, the command decode, the reset)
stand in the register file and the frame control, 30 to 60 um from the
logic that they join. Each spare stands within 30 um of the pins it
joins on the side that it was placed for, but the longest new connection is
59.5 um (``spare_correct0_buf2_0`` to ``spare_frame5_ao21_1``), driven by
such a buffer. The pool loses one BUFx2 or BUFx4f in each island that gave
one, so after the change 276 registers of ``clk`` have no free BUFx2 within
30 um and 373 no free BUFx4f (the spare check's notes on the 1.4 layout).

Layers
------

``make metal-layers`` compared the two DEFs (``build/metal/layers.txt``):
no component changed, and 55 nets changed their wiring, the 34 that the
edits touched and 21 that the router moved beside them.

======== ======= ======== =====
Layer    Added   Removed  Nets
======== ======= ======== =====
M1       146     123      51
V1       146     123      51
M2       728     543      55
V2       276     181      52
M3       724     492      52
V3       161     101      33
M4       410     245      33
V4       98      45       23
M5       282     110      23
V5       53      15       17
M6       96      33       17
V6       10      6        6
M7       15      9        6
======== ======= ======== =====

The shapes are DEF wire segments and vias. The global route kept the new
nets on M2 to M5, but a touched net is routed again whole, and the router
took M6 and M7 for six of them. V7, M8, V8 and M9 are unchanged, as the
frozen table requires. Holding V5 to M7 as well would take a router that
keeps the old wire of a touched net and routes only its new legs, which the
stage does not do.

Pictures
--------

``doc/spare_islands.png`` (``make spare-picture``) shows the 87 spare islands
of release 1.3 by kind, and ``doc/spare_islands_metal.png`` (``make
metal-picture``) the same with the 23 spares that the change took in red and
the wires of the 34 nets that it added or rewired in purple, all in the
frame control, the register file and the correction stage left of the
keep-out.

Checks
------

``make metal-equivalence`` (the routed netlist against the 1.4 RTL, with
the scan outputs removed and ``scan_en`` at 0): EQUIVALENT.
``make metal-equivalence-bad`` gives the same check the routed 1.3 netlist,
which must fail. ``make metal-check-spares`` passed with the 23 spares of
``build/metal/metal_used.txt``; with the first name left off the list it
failed on that spare, as it must.

Sign-off
--------

The whole sign-off on mapping E, without ``--record`` (``runs/signoff.csv``
had no row for the new level yet), ran beside the first attempt of R29 and
CI:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for sce_metal: run once with --record, and commit it
   SIGNOFF FAIL sce_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but the record passed; R29 signs 1.4 off with ``--record``.
``frozen`` found no cell added, removed, resized or moved, the placement,
ports, pins, pin order, outline and clock tree kept, and V7, M8, V8 and M9
unchanged. The gate-level runs took every bench run, ``clear_counts`` among
them, on the 1.4 synthesized netlist and on the routed 1.4 netlist.

=============================== ================ ================
Figure (sign-off)               1.3 (R27)        1.4 (R28, E)
=============================== ================ ================
Setup slack at SS / TT / FF     +10.2 / +143.5 / +9.9 / +120.0 /
                                +191.6 ps        +179.2 ps
Hold slack at SS / FF           +51.2 / +14.3 ps +51.2 / +14.2 ps
Shift setup at SS               +510.6 ps        +510.7 ps
Port skew                       13.0 ps          13.3 ps
``clk`` insertion, SS / FF      284 / 172 ps     284 / 172 ps
Synthesized cells               33,687           33,130
Placed cells                    49,043           49,043
Wire length                     553,199 um       553,760 um
Power on the busy workload      151.5 mW         151.5 mW
Static IR drop, worst rail      1.08%            1.08%
Coverage, lines / branches      99.6% / 99.0%    99.6% / 99.4%
Mutants, all / control          28 of 30, 19 of  28 of 30, 19 of
                                20               20
=============================== ================ ================

The change added 561 um of wire (0.1%). Its power and IR drop are those of
1.3 to the figures' precision, since the new logic switches only on a clear.
The synthesized count is sign-off's count of the 1.4 netlist, which serves
only as the reference of the mapping and of the equivalence check; it has
557 cells fewer than 1.3's, and we did not trace where the two syntheses part.
The layout keeps every 1.3 cell. Setup at SS fell by 0.3 ps on sign-off's
timer; on the flow's timer the new status path below is the block's worst.

New paths
---------

``make metal-paths`` reports the worst setup and hold slack through each
spare that the change took, on the flow's extraction (functional mode; in
shift mode the same paths have over 5 ns of setup slack):

.. code-block:: text

   spare                         setup_ss  setup_ff   hold_ss   hold_ff  worst setup end at SS
   spare_correct0_ao21_2              6.8     178.3     154.0      78.6  u_ring.link_status[2]$_DFFE_PP_/D
   spare_correct0_nand2_0             6.8     178.3     154.0      78.6  u_ring.link_status[2]$_DFFE_PP_/D
   spare_frame0_buf4_0               43.7     400.0     350.9     165.2  u_ring.link_status[1]$_DFFE_PP_/D
   spare_regs_ao21_1                 43.7     400.0     231.5     102.1  u_ring.link_status[1]$_DFFE_PP_/D
   spare_frame5_oa21_1               99.6     418.7     190.5      90.0  u_ring.link_rdata[8]$_DFFE_PP_/D
   spare_frame5_nand2_1             157.5     447.6     150.6      68.4  u_frame.error_count[2]$_DFF_P_/D
   spare_frame5_inv_1               193.2     465.3     150.6      68.4  u_frame.error_count[5]$_DFF_P_/D

(seven of the 23 rows). The new path with the least setup slack runs from
``north_valid`` through the ``SKIP`` grant and the five cells of
``link_status[2]``'s status logic: +6.8 ps at SS on the flow's timer, the
only new entry in the class table (class "port", which was +43.0 ps on 1.3).
The least hold slack on a new path is +68.4 ps at FF, into the counts. The
rest of the class table (``make metal-timing-classes``) is that of 1.3.

Not done here: the own checks other than the spare check and the
equivalence check (they ran in R29), ``--record``, and the release bars.
