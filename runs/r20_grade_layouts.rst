R20: the grade's layouts, synthesis at 800 ps and the lane clocks
=================================================================

Three layouts of the grade decided its flow. Each ran from synthesis to the
routed, extracted database at 8 threads (about three minutes), with the
grade's constraints, the 1.0 floorplan and the pins from ``doc/pin_map.csv``.
Slacks are the flow's own final report and, for A and C, sign-off's timing
(``signoff run signoff/sce_fast.toml --only slack,electrical``).

======= =========================================== ========== ========== ========== =========
Layout  Change                                      Groute WNS Final WNS  Final hold Sign-off
======= =========================================== ========== ========== ========== =========
A       synthesis at 800 ps, 1.0 stage scripts      +13.5      +8.6       +9.6       +8.8 / +10.9
B       A, lane gates side by side on one leaf      -15.3      --         --         --
C       B, hold repair keeps 20 ps of setup slack   +1.1       +14.8      +15.5      +20.8 / +15.2
======= =========================================== ========== ========== ========== =========

Sign-off figures are setup at SS and hold at FF, in ps.

The class table before and after, worst setup slack at SS on the flow's
extraction (``make gap`` for the 1.1 layout, ``make fast-timing-classes`` with
``NEAR_PS=1000`` for A and C), in ps:

===================================== ============ ======== ============
Class                                 1.1 (R19)    A        C
===================================== ============ ======== ============
Lane multiplier and accumulator       -44.0 (191)  +13.5    +16.2
Correction stage                      -40.4 (32)   +8.6     +14.8
Blend                                 -31.3 (20)   +24.2    +30.4
SRAM pins                             +3.9         +26.8    +30.6
Ports                                 +20.8        +22.8    +28.4
Resets                                +21.7        +43.6    +74.9
Crossbar                              +146.0       +180.8   +183.8
Crossings                             +278.2       +275.2   +224.7
Fetch, macro to bank register         +423.8       +430.7   +416.8
Hold at FF, worst class               +13.9 (port) +9.6     +15.5 (SRAM)
===================================== ============ ======== ============

Failing endpoints are in brackets; A and C have none.

A: synthesis at 800 ps
----------------------

Synthesis at 800 ps with the 1.0 settings met its own estimate by 1 ps
(33,704 cells, 7,453 registers, 8.5% SLVT; 33,188 cells at 868 ps). With the
rest of the flow unchanged, every class closed, which answers most of R19:
the correction stage, the blend and the multipliers only needed to be built
for the period. The worst setup end of A, ``r2_edge`` to
``r3_step_left[24]`` (+8.6 ps), still carried a 75 ps hold cell, and 6 of the
36 setup ends within 30 ps carried hold cells (709 ps).

B and C: the lane clocks and the hold guard
-------------------------------------------

``flow/fast/cts.tcl`` puts each lane's front and accumulator gates side by
side at the middle of their registers before the tree. The tree builder
still hung 4 of the 8 pairs on two leaf nets, and the step then moves the
accumulator gate onto the front gate's net:

.. code-block:: text

   Clock tree: 8 lanes with their two gates side by side
   Clock tree: 4 lanes had their gates on two leaf nets, now on one

After the tree, B read +19.1 ps against A's +11.7. Its global route fell to
-15.3 ps on the SRAM class: ``u_frame.engine_run`` to est_mem2 ``wd_in[193]``
through a hold cell (HB1xp67, 128.8 ps at SS with 126 ps input slew) that
the global route stage's hold repair had put on a path short of setup. C
gives hold repair a setup margin of 20 ps in both stages
(``hold_setup_margin``). In C, lane 3's pair ``product_q`` to ``acc_q``
gets 26.9 ps of reconvergence credit (5.9 ps on the 1.1 layout) and +46 ps.

``make gate-skew`` on C, mean clock arrival of each gate's registers (ps):

=============== ========= ========= ========= =========
Lane            front SS  acc SS    front FF  acc FF
=============== ========= ========= ========= =========
3, 4, 5, 6      259.8 to  260.4 to  155.4 to  156.0 to
                261.2     263.5     156.8     157.6
0               268.6     279.9     159.7     167.0
1               271.1     279.6     161.0     167.8
2               259.2     289.4     148.7     171.6
7               268.5     297.5     160.1     176.9
=============== ========= ========= ========= =========

The accumulator subtree of lanes 0, 1, 2 and 7 is one buffer level deeper,
so its clock is later, with the same sign at both corners. That gives the
product-to-accumulator paths time and costs hold on the short ones; it was
left as it is.

C's classes (``make fast-timing-classes``): correction +14.8 ps, lanes
+16.2 ps, ports +28.4 ps at SS within 30 ps, and no class failing hold at
FF (SRAM pins +15.5 ps the worst). One of the 83 setup ends within 30 ps
carries a hold cell (60 ps, lane 2 ``product_first`` to ``acc_i[12]``),
against 119 of 474 on the 1.1 layout. The layout has 47,130 cells, 55.3%
utilization and 10.3% SLVT.

C was built twice from synthesis, the second time after comment changes in
the constraints, and gave the same DEF both times (``dae20c6a0337``).
The full sign-off of C and the grade's own checks are in R21.
