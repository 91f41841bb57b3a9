R24: spare layouts A to G of release 1.3
========================================

Seven layouts of the 1.25 GHz grade with spare cells, all from the grade's
synthesis and global placement (the same databases, by hash), each routed to
GDS with ``make spare-gds spare-reports`` at 8 threads. Figures are the
flow's own final report on its extraction (f), setup at SS and hold at FF.
The mean clock arrival is that of the registers of ``clk`` at SS, which the
port budgets count from; the reset bound is ``rst_n`` into its synchronizer.

====== ===================== ================== ====== ======== ======== ======== ========
Layout Spare stage after     Spare flops        Spares Setup    Hold FF  Mean     Reset
                                                       (f, ps)  (f, ps)  arrival  (ps)
====== ===================== ================== ====== ======== ======== ======== ========
grade  (no spares, R20 C)                       0      +14.8    +15.5    305.6    +74.9
A      global placement      tree sinks         1,187  +18.7    +20.9    n/a      n/a
B      global placement      tree sinks         1,487  +20.9    +20.7    323.6    +59.3
C      global placement      tree sinks         1,516  +16.2    +3.2     319.1    +35.5
D      global placement      nearest leaf       1,516  +5.6     +13.5    341.9    +8.6
E      detailed placement    nearest leaf       1,516  +11.3    +5.2     315.8    +57.0
F      detailed placement    leaf within 10 um, 1,516  +15.5    +6.0     313.2    +33.6
                             else island buffer
G      detailed placement    as F, register     1,516  +8.6     +16.9    324.5    +52.6
                             leaves only
====== ===================== ================== ====== ======== ======== ======== ========

A is the first plan: 39 grid islands of 17 cells, one island at each unit and
17 cover islands. The review of the plan (design review, SP-1 to SP-15) read
A's DEF and reports. Its ring node island had put all six of its flops on
``ring_clk`` (SP-4), a 32-bit change in the frame control found 8 of its 32
gates within reach (SP-2, SP-12), and its tree had moved the mean clock
arrival about 40 ps later at global routing, with the reset bound at
+1.2 ps there against the grade's +61 ps (SP-5). A's reports were overwritten
by B's, so its mean arrival at the end is not given.

B adds cluster islands (one for each 150 registers of the frame control,
correction stage, blend and sequencer), fixes the flops' clocks (kind
``flop`` on ``clk``, ``ringflop`` on ``ring_clk``) and adds ring cover
islands. Our spare check then found 392 ``clk`` registers with no ``BUFx2``
and 484 with no ``HB2xp67`` within 30 um, where cluster islands had taken
the place of grid islands, so C gives every cluster and the register file
island every kind of the grid mix, and cover islands are added only for
islands that hold every kind. C's FF hold fell to +3.2 ps on ``scan_in[6]``
into its chain's first flop, whose clock came 32 ps after the mean.

The mean clock arrival moved between layouts by up to 36 ps, and the reset
bound, which counts from it, with it. D hung the spare flops on the nearest
leaf after the tree, so that the tree builder sees the grade's sinks; its
mean arrival was still the latest (341.9 ps), and the reset bound fell to
+8.6 ps. Between B, C and D the register placement differs, because the spare
stage ran before detailed placement and the legalizer moved cells around
every island. E moves the spare stage after detailed placement and its
repair: the spares land in the grade's placed design, and the legalizer
moved placed cells by 5.5 um at most (815 um in all, HPWL unchanged). E's
tree is built on the grade's placement and sinks, and its mean arrival is
10 ps after the grade's (E's spare flops arrived within 8.3 ps at SS and
6.8 ps at FF of their leaf's registers).

A sign-off run of E (``signoff run signoff/sce_spare.toml``) passed every
check but one: the clock slew reached 72.3 ps at TT against the limit of
60 ps at 21 pins, the first ``spare_g10_08_flop_1/CLK``. The spare flops of
corner and channel islands had been hung on leaves whose buffers stood
nearest, but whose registers stood 30 um and more away, and the long leaf
wire slowed the edge. F hangs a spare flop on a leaf only where a register of
that leaf stands within 10 um; the flops of the other islands share a
``BUFx4`` of their own, on the nearest leaf beside its register:

.. code-block:: text

   Clock tree: 160 spare flops taken off their roots
   Clock tree: 91 spare flops hung on the nearest leaves, 69 on 35 buffers of their own
   Spare clocks: 160 flops, arrival within 57.1 ps at SS and 27.4 ps at FF of the mean of the registers on their leaf nets

The 91 flops on leaves arrive within 5 ps of their leaf's registers; the 69
behind island buffers arrive 33 to 57 ps later at SS and 17 to 27 ps later
at FF. A first try of F fed those buffers from the level above the leaves,
like the macros' clock buffers. That moved the tree's arrivals, and the
global route stage stopped on two hold misses into ``est_mem2``; on the leaf
itself the upper tree stays as built. F's full sign-off run, with
``--record``, passed: setup +7.7 ps and hold +3.6 ps at FF.

A closer look at F's spare flops then showed that 77 of the 160 hung, directly
or through their island buffer, on leaves whose only sinks were clock gates.
Such leaves sit one level up the tree, and those flops came 54 to 155 ps
before the registers' mean at SS (23 to 73 ps at FF): a fix that captured
into one would lose that much setup. G takes only registers as the sinks
that a spare flop joins:

.. code-block:: text

   Clock tree: 76 spare flops hung on the nearest leaves, 84 on 43 buffers of their own
   Spare clocks: 160 flops, arrival within 54.7 ps at SS and 26.6 ps at FF of the mean of the registers
   on their leaf nets; 0 on leaves of clock gates alone, against the mean of all registers

The 76 flops on leaves arrive within 3 ps of their leaf's registers, and the
84 behind island buffers 34 to 55 ps later at SS and 17 to 27 ps at FF. G's
sign-off timing was better than F's on both counts (setup +10.2 ps, hold
+14.3 ps at FF), and G is the layout of release 1.3 (R27).

G in figures:

.. code-block:: text

   Spares: 39 grid islands, 39 unit islands, 6 cover islands, 3 ring cover islands, 1516 cells
   PASS spares: 87 islands (39 grid, 39 unit, 6 cover, 3 ring cover), 1516 cells, every clk register within 30 um
   of an island (worst 25.67 um) and of a spare of every kind (worst 27.22 um), every ring_clk register within
   30 um of ring flops (worst 22.40 um), inputs tied, outputs open; 128 of 135 register buses of 16 bits and
   more find a complex spare for each bit

The seven buses not served for every bit are four lane product and
coefficient buses (26 of 28, 27 of 28, 14 of 16 twice) and three of the
frame's source-slice buses (27 to 29 of 32). G's class table (``make
spare-timing-classes NEAR_PS=1000``) is in the specification's spare section.
Against the grade (R20 C) on the flow's extraction, the correction stage
loses 6.2 ps of setup (+8.6 against +14.8), the lanes gain 1.0 ps, the blend
loses 11.8 ps, and the reset bound loses 22 ps with the later mean arrival;
FF hold rises from +15.5 to +16.9 ps. Since G's placement is the grade's
within 5.5 um, these are the spread of the tree and of the repairs.

Not done: B, C and D were not signed off; the mean arrival of A at its end
is not known; the layouts were not repeated at another thread count. The
make signoff of R25 started on layout E and was stopped once E's sign-off
failed the clock slew; a make signoff on F was stopped in its sign-off runs
once G was found better.
