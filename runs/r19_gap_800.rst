R19: the 1.1 layout timed at 800 ps
===================================

Before the 1.25 GHz grade changed anything, we timed the routed 1.1 layout
(``build/eco/6_final.odb``, DEF ``eab2c77c8d38``) with the grade's
constraints (``constraints/fast``) on its own extraction, at SS for setup and
FF for hold (``make gap``, flow timer, 4 threads). The functional mode was
timed; shift mode was not.

.. code-block:: text

   ss setup_wns_ps -44.0
   ss setup_tns_ps -3627.1
   ff hold_wns_ps 13.9

``flow/timing_classes.tcl`` counts each endpoint's worst path once, in the
first class that it matches:

===================================== ========= ======= ===== ==========================================
Class (setup at SS)                   Worst ps  Failing Near  Worst path
===================================== ========= ======= ===== ==========================================
Lane multiplier and accumulator       -44.0     191     323   lane 3 ``product_q[2]`` to ``acc_q[11]``
Correction stage                      -40.4     32      59    ``r2_slot_next[0]`` to ``r3_step_right[11]``
Blend                                 -31.3     20      31    ``h_right[1]`` to ``weight[3][16]``
SRAM pins                             +3.9      0       16    ``req_wdata[13]`` to est_mem1 ``wd_in[237]``
u_frame                               +4.0      0       25    ``west_seq[2]`` to ``west_seq[15]``
Ports                                 +20.8     0       8     ``north_valid`` to ``north_seq[10]``
Resets                                +21.7     0       1     ``rst_n`` to ``u_core_reset``
Crossbar                              +146.0    0       --    bank 7 ``rdata[9]`` to ``coef[121]``
Crossings                             +278.2    0       --    ``ring_rst_n`` to ``u_link_reset``
Fetch, macro to bank register         +423.8    0       --    bank 6 (banks 0 to 7: +423.8 to +567.5)
===================================== ========= ======= ===== ==========================================

"Near" counts the ends within 30 ps. The hold classes at FF all pass, the
worst being ``scan_in[3]`` (+13.9 ps).

The lane's worst path
---------------------

The path report (``eco_800.classes.worst.txt``) of lane 3 shows a chain of
seven full adders, three hold cells at the D pin of ``acc_q[11]`` (96.4 ps
at SS) and a capture clock 47 ps earlier than the launch. The launch comes
through the front gate, hung on ``clkbuf_leaf_35_clk`` near it; the capture
comes through the accumulator gate, hung on ``clkbuf_leaf_0_clk`` about
77 um away, in the other half of the tree:

.. code-block:: text

   launch   clkbuf_1_1_0_clk ... u_front_gate.u_icg/GCLK  244.6   register 306.2 (SS, late)
   capture  clkbuf_1_0_0_clk ... u_acc_gate.u_icg/GCLK    178.9   register 259.2 (SS, early)
            clock reconvergence pessimism                   5.9

The two clocks part at the root buffer, so the 5% on-chip variation of the
whole 280 ps tree counts against the pair, with only 5.9 ps of it given
back. At FF the same pair reads the other way: launch 155.6 ps, capture
192.9 ps, because the front branch runs through more buffers and the
accumulator branch through longer wires, and cell delay scales more with the
corner. There the short path ``product_q[11]`` to ``acc_q[11]`` (clock to
output, two gates) needed hold delay, and the repair put it at the D pin,
which the long path shares. Of the 474 setup ends within 30 ps, 119 carry
hold cells, 8.99 ns of them in all.

The correction stage and the blend are logic depth behind one clock gate
each, made for 868 ps, and so are 143 of the lane ends (the multiplier,
``sample`` and ``coef`` to ``product``). The fetch and crossbar classes keep
over 140 ps, so the floorplan needs no change for them.
