Releases
========

The scatter-correction engine ``sce`` goes to chip integration as one flat
ASAP7 block of 272.70 x 218.16 um, with ``LANES`` = 8 and 17 SRAM macros, in
two speed grades: 1.152 GHz (releases 1.0, 1.1, 1.5 and 1.7) and 1.25 GHz
(releases 1.2, 1.3, 1.4, 1.6 and 1.8), in the same outline and pins. Each release
is named by the commit of its design and flow; the repository carries no
tags. Later commits on ``main`` add only run records and documents unless a
release below says otherwise. The current release of each grade is 1.7 and
1.8.

============ ============ ===================================================
Release      Commit       Contents
============ ============ ===================================================
1.8          ``500abbf``  1.6 with reset synchronizers whose registers take a
                          reset at a clock edge, laid out anew at 1.25 GHz
                          with spare cells
1.7          ``500abbf``  1.5 with the same synchronizers, laid out anew at
                          1.152 GHz
1.6          ``e826fb2``  the 1.4 function with the mends of the frame control
                          and the ring crossing, laid out anew at 1.25 GHz
                          with spare cells
1.5          ``e826fb2``  the 1.1 function with the same mends, laid out anew
                          at 1.152 GHz
1.4          ``d54c4c5``  1.3 with ``CLEAR_COUNTS`` and the revision in
                          ``ID``, made in metal only from 1.3's spares
1.3          ``db45939``  the 1.25 GHz grade with 1,516 spare cells in its
                          base layers, for later changes in metal only
1.2          ``67adfcc``  the 1.25 GHz grade: the 1.1 function built anew at
                          800 ps, same outline, keep-out and pins
1.1          ``d4bab30``  1.0 with ``SAT_COUNT`` (0x000C), made by an ECO on
                          the routed 1.0 database
1.0          ``43ecd45``  the block as first released
============ ============ ===================================================

Releases 1.0 to 1.4 build at ``e58aaa1``, where ``make signoff`` rebuilt all
five bit for bit and signed them off (R30, R31), and releases 1.5 and 1.6 at
``e826fb2`` (``make r15-gds``, ``make r16-gds``), where they passed sign-off
(R32). The ECO of 1.1 and the
change in metal of 1.4 stay in the tree for that commit, outside the build
and CI, and the ``make`` targets in the sections of releases 1.0 to 1.4 are
those of that commit.

Releases 1.7 and 1.8
--------------------

In releases 1.5 and 1.6 the registers of each domain took their reset from
a synchronizer output that asserts at any moment, each register on its own.
A reset that reached the loads of one net on both sides of a ``clk`` edge
could make the link present a finished access again, so the register file
executed it twice (RF-8 in the design review), and the core's and the ring
side's registers could write logic that the reset does not clear (RF-9).
Each synchronizer now has a second chain, captured at once and released at
the same edge as the first, whose last flop has no asynchronous clear, and
every register takes its reset from it. The ports still close at once, and
release timing is unchanged (RF-10).

Release 1.7 is 1.5 with the new synchronizers and release 1.8 is 1.6 with
them, both synthesized and laid out anew with the stages of 1.5 and 1.6
(*Scatter-correction engine: specification*, Releases 1.7 and 1.8), in the
same outline, keep-out, pins, supply straps and bump plan. Their levels are
``signoff/sce_r17.toml`` and ``signoff/sce_r18.toml``, with the locked targets
of each grade. The run ``rules`` gains the case ``ring_reset_split``, which
fails on a split model of the RTL of 1.5 and 1.6 and passes on that of 1.7
and 1.8 (``tests/ring_reset_split.sh``), and the own check
``check-link-reset`` now judges every asynchronous output of the reset
synchronizers. Software sees no change; ``ID`` reads as in 1.5 and 1.6.
Later commits than ``500abbf`` add run records and documents only.

================ ================================================================
Run              Result
================ ================================================================
R33              ``ring_reset_split`` fails on the split model of both copies
                 before the mend (``SEQUENCE`` 0x0002_0002 at edge C) and passes
                 after it; ``check-link-reset`` fails on the netlists of 1.5 and
                 1.6 and passes on those of 1.7 and 1.8; SIGNOFF PASS with
                 ``--record`` on both and with ``--release`` on both; every own
                 check passed on both; ``make signoff`` from a fresh clone of
                 ``191502c``: both DEFs bit for bit (``e7b05d2f658a``,
                 ``ecc87651a232``), own checks passed, SIGNOFF PASS on both
                 against the record; CI passed in 9 min 56 s
================ ================================================================

================================ ================ ========================
Figure (sign-off, R33)           1.7 (1.152 GHz)  1.8 (1.25 GHz)
================================ ================ ========================
Setup slack at SS / TT / FF      +42.1 / +155.9 / +21.7 / +146.4 / +196.9
                                 +203.3 ps        ps
Hold slack at SS / FF            +40.2 / +14.1 ps +29.6 / +12.0 ps
Shift setup at SS                +575.4 ps        +573.5 ps
Port skew                        15.8 ps          12.7 ps
``clk`` insertion, SS / FF       287 / 170 ps     275 / 165 ps
Synthesized cells                33,671           33,239
Placed cells                     44,681           47,053 (1,531 spares)
Utilization                      55.0%            55.4%
Wire length                      547,911 um       551,182 um
Power on the busy workload       139.1 mW         151.4 mW
Static IR drop, worst rail       0.88%            0.92%
================================ ================ ========================

Against 1.5 and 1.6, setup slack at SS is 11.6 ps (1.7) and 2.1 ps (1.8)
larger, hold slack at FF 3.7 and 6.9 ps larger, and the ``clk`` insertion
25 and 20 ps shorter. The spare stage placed 40 cells more in 1.8 than in
1.6 (1,531 against 1,491), in 88 islands, and 125 of 135 register buses find
a complex spare for each bit (128 in 1.6).

Releases 1.5 and 1.6
--------------------

Five faults of the 1.0 RTL, carried by every release up to 1.4, are mended
in ``rtl/`` (RF-1 to RF-5 in the design review, and RF-6 for a crossing's
written reason):

* a ring reset pulse shorter than a ``ring_clk`` period could make an access
  execute twice, or hang the register ring;
* the core reset, which asserts at any moment, entered the link's decisions
  as data in several flops that it does not reset;
* ``COMMIT_ESTIMATE`` could give both estimate buffers to newer frames, which
  stopped the north order for good;
* ``COMMIT_SOURCE`` and source and row-sum window accesses were refused or
  BUSY next to a discarded ``west_sof``;
* an assertion stopped simulation on a legal row-sum write.

Release 1.5 is the 1.1 function with the mends, and release 1.6 the 1.4
function with them. Both were synthesized and laid out anew rather than
changed on the routed databases (*Scatter-correction engine: specification*,
Releases 1.5 and 1.6): 1.5 with the stage scripts, constraints and settings
of 1.0, and 1.6 with those of 1.3, spare stage included. Both keep the outline,
keep-out, pins (``doc/pin_map.csv``), supply straps and bump plan. Their
levels are ``signoff/sce_r15.toml`` and ``signoff/sce_r16.toml``, with the
locked targets of each grade. The bench of both adds the run ``rules``
(``eco/rules_bench.patch``), whose four cases fail on the RTL and on the
final netlists before the mends. Software sees the new ``COMMAND`` rules and
reset behaviour (*Scatter-correction engine: interface*, Registers, Where
requests meet, Reset); ``ID`` reads as in 1.1 and 1.4. The commits after
``e826fb2`` up to ``62c6464`` add run records, documents, a test script and
the own check ``check-link-reset``, and change no layout.

================ ================================================================
Run              Result
================ ================================================================
R32              the rules run: every case fails on the RTL before the mends and
                 on the final netlists of 1.1 and 1.4, and passes on both mended
                 copies; 1.5 and 1.6 rebuilt bit for bit from an empty build
                 folder; SIGNOFF PASS with ``--record`` on both and with
                 ``--release`` on both (nothing open, the record's figures
                 equal); ``make views`` with both pin maps equal to
                 ``doc/pin_map.csv``; every own check passed on both; ``make
                 signoff`` from a fresh clone of ``16b0e3d``: both DEFs bit for
                 bit, own checks passed, SIGNOFF PASS on both against the record
================ ================================================================

================================ ================ ========================
Figure (sign-off, R32)           1.5 (1.152 GHz)  1.6 (1.25 GHz)
================================ ================ ========================
Setup slack at SS / TT / FF      +30.5 / +153.0 / +19.6 / +127.3 / +177.6
                                 +205.5 ps        ps
Hold slack at SS / FF            +26.7 / +10.4 ps +12.8 / +5.1 ps
Shift setup at SS                +598.4 ps        +582.2 ps
Port skew                        17.7 ps          9.0 ps
``clk`` insertion, SS / FF       312 / 186 ps     295 / 173 ps
Synthesized cells                33,264           33,332
Placed cells                     44,956           46,827 (1,491 spares)
Utilization                      55.0%            55.4%
Wire length                      552,976 um       543,118 um
Power on the busy workload       138.9 mW         151.4 mW
Static IR drop, worst rail       0.84%            0.93%
================================ ================ ========================

Against the releases they replace, 1.5 has 1.0 ps less setup slack at SS
than 1.1 (+30.5 against +31.5) and 4.4 ps more hold slack at FF, and 1.6 has
9.7 ps more setup slack at SS than 1.4 (+19.6 against +9.9) and 9.1 ps less
hold slack at FF (+5.1 against +14.2), with 25 spares fewer than 1.3's 1,516.

Release 1.4
-----------

Release 1.4 is release 1.3 with two late changes of function, made in the
metal layers alone on the routed 1.3 database: ``COMMAND`` operation 0 clears
``DROP_COUNT`` and ``ERROR_COUNT`` (``CLEAR_COUNTS``), and ``ID`` bits 15..8
read the revision, 1 (*Scatter-correction engine: interface*, Clearing the
counts, Releases and revision). No cell was added, removed, resized or moved.
The RTL and bench changes are patches on the 1.1 copy (``eco/metal_rtl.patch``,
``eco/metal_bench.patch``) with their own design file
(``eco/metal_design.json``), and the level is ``signoff/sce_metal.toml``,
with the grade's constraints and locked targets and a frozen table against
the 1.3 DEF. Releases 1.0 to 1.3 are unchanged and rebuild bit for bit.

``scripts/metal_map.py`` finds the 35 register inputs whose function
changed, mends each at one pin, and maps the new logic onto 23 free spares
(*Scatter-correction engine: specification*, Release 1.4 in metal). Five
mappings led there (R28). The first answered operation 0 wrongly most of the
time, which the review of the change found (MC-1), and two that were right
missed setup until the status bits were mended on gates of their own. The
masks from V7 up are unchanged; M1 to M7 and V1 to V6 change. Later commits
than ``d54c4c5`` up to ``e58aaa1`` add records and documents only.

================ ================================================================
Run              Result
================ ================================================================
R30              ``signoff run signoff/sce_metal.toml --release`` on R29's build:
                 SIGNOFF PASS with nothing open (30 passed, the record's 18
                 figures equal); ``make signoff`` from a fresh clone of
                 ``ead4472`` (``d54c4c5`` plus records and documents): the five
                 DEFs bit for bit those of R29, every own check passed on all
                 five, SIGNOFF PASS with ``--record`` on all five, the record
                 unchanged
R29              at ``d54c4c5``, from a fresh clone and an empty build folder:
                 ``make signoff`` rebuilt 1.0 to 1.3 bit for bit and built 1.4
                 from 1.3's routed database, every own check passed on all five,
                 SIGNOFF PASS with ``--record`` on 1.4, 1.3 and 1.1; the runs of
                 1.0 and 1.2 and the release bars of 1.4 had not finished when
                 the session ended; ``make metal-views`` with the pin map
                 unchanged
R28              the mappings A to E; on E, our equivalence check of the routed
                 netlist against the 1.4 RTL and SIGNOFF PASS (without
                 ``--record``)
================ ================================================================

================================ ================ ========================
Figure (sign-off)                1.3 (R27, R29)   1.4 (R28 to R30)
================================ ================ ========================
Setup slack at SS / TT / FF      +10.2 / +143.5 / +9.9 / +120.0 / +179.2 ps
                                 +191.6 ps
Hold slack at SS / FF            +51.2 / +14.3 ps +51.2 / +14.2 ps
Shift setup at SS                +510.6 ps        +510.7 ps
Port skew                        13.0 ps          13.3 ps
Synthesized cells                33,687           33,130
Placed cells                     49,043           49,043 (23 spares in use)
Wire length                      553,199 um       553,760 um
Power on the busy workload       151.5 mW         151.5 mW
Static IR drop, worst rail       1.08%            1.08%
================================ ================ ========================

The synthesized netlist of 1.4 is the reference of the mapping and of the
equivalence checks; the layout keeps every cell of 1.3. ``make metal-views``
writes the views of 1.4 into ``build/metal/views/``, with the pin map equal
to ``doc/pin_map.csv``. *Scatter-correction engine: integration notes*
(Release 1.4) gives the register changes for software.

Release 1.3
-----------

Release 1.3 is release 1.2 with spare cells: the same RTL and bench (the 1.1
patches), design file, constraints, locked targets and stage scripts, and one
more stage after detailed placement that puts 1,516 spare cells into the
placed grade (*Scatter-correction engine: specification*, Spare cells). The
grade's clock tree step hangs the spare flops on the nearest leaves of the
tree once it is built; with no spare in the design it does nothing, so the
grade's layout keeps its DEF. Releases 1.0, 1.1 and 1.2 are unchanged and
rebuild bit for bit.

Seven trial layouts (R24) settled the plan after its review (SP-1 to SP-15
in the design review): islands in clusters for the spread units, the flops'
clocks, every kind of the grid mix within reach of every register, the spare
stage after detailed placement, where it moves placed cells by 5.5 um at
most and leaves the clock tree to the grade's placement, and spare flops on
leaves that clock registers, or on island buffers on such leaves.

================ ================================================================
Run              Result
================ ================================================================
R27              at ``db45939``, from a fresh clone and an empty build folder:
                 ``make signoff`` rebuilt 1.0, 1.1 and 1.2 bit for bit and built
                 1.3 from synthesis to GDS (layout G), SIGNOFF PASS on all four
                 and every own check passed (the spare check on 1.3);
                 ``make views`` wrote the views of 1.1, 1.2 and 1.3 with the
                 pin map unchanged; ``signoff run signoff/sce_spare.toml
                 --release`` on that build passed with nothing open
R26              a change in metal only tried on the 1.3 layout with a rewiring
                 that changes no function: the frozen table held
R25              ``make signoff`` at ``4a9ce00``, stopped after 1.0 and 1.1
                 passed, when 1.3's layout E failed the clock slew
R24              the spare layouts A to G
================ ================================================================

================================ ================ ========================
Figure (sign-off)                1.2 (R21, R22)   1.3 (R27)
================================ ================ ========================
Setup slack at SS / TT / FF      +20.8 / +131.2   +10.2 / +143.5 / +191.6 ps
                                 / +183.3 ps
Hold slack at SS / FF            +35.9 / +15.2 ps +51.2 / +14.3 ps
Shift setup at SS                +542.5 ps        +510.6 ps
Port skew                        13.1 ps          13.0 ps
``clk`` insertion, SS / FF       266 / 162 ps     284 / 172 ps
Synthesized cells                33,687           33,687
Placed cells                     47,130           49,043 (1,516 spares)
Utilization                      55.3%            55.7%
Wire length                      554,552 um       553,199 um
Power on the busy workload       151.1 mW         151.5 mW
Static IR drop, worst rail       0.91%            1.08%
================================ ================ ========================

Synthesized cells are sign-off's count of the standard cells in the
synthesized netlist (``synth_cells``). The synthesis report, and our size
check that reads it, count the 17 macros as well, so they give 33,704 for
both grades (R20, R22). What the spares cost against 1.2 is -10.6 ps of setup at SS (+10.2 against +20.8), -0.9 ps of hold at FF, +0.4 points of utilization, -0.2% of wire length, +0.4 mW (0.32 mW of it in the clock), +18 ps of clock insertion at SS, and +0.19 points of IR drop on VDD (1.08% against 0.89%).

``make views`` writes the views of 1.3 into ``build/spare/views/``, with the
spares in the netlist. The metal-only stage (``flow/metal_eco.tcl``, ``make
metal-eco``) and its trial configuration (``signoff/sce_metal_trial.toml``)
are part of ``db45939``; release 1.4 replaced the trial configuration with its
own level. R29 renewed 1.3's record rows from the released layout (layout G,
rebuilt bit for bit); until then they were those of layout F. *Scatter-correction engine: integration notes* (Spare cells
and changes in metal only) says how a change in metal only is made.

Release 1.2
-----------

Release 1.2 is a faster grade of release 1.1: the same RTL and bench (the
1.1 patches), synthesized and laid out anew for a core period of 800 ps
(1.25 GHz), in the outline, keep-out, pins and supply plan of 1.0
(*Scatter-correction engine: specification*, The 1.25 GHz grade). Its
targets are the locked ``signoff/sce_fast.limits.toml``: the port budgets
scaled to the period, macro power scaled by 1250/1152, and every other
target of the specification unchanged. Releases 1.0 and 1.1 are unchanged:
their sources, constraints and stage scripts are the same files, and the
Makefile names their scripts through variables with the old values.

On the 1.1 layout the grade's constraints gave -44.0 ps over 243 endpoints
(R19). Synthesis at 800 ps closed most of it (layout A, R20); the rest of the
grade's flow puts each lane's two clock gates on one leaf net, which gives
the lane's product and accumulator registers a shared clock path, and keeps
hold repair off paths that are short of setup (layout C, R20). The
floorplan, the macros and the kernel banks stay where 1.0 has them.

================ ================================================================
Run              Result
================ ================================================================
R22              at ``67adfcc``, from a fresh clone and an empty build folder:
                 ``make signoff`` rebuilt 1.0 and 1.1 bit for bit and built the
                 grade from synthesis to GDS, SIGNOFF PASS on all three and every
                 own check passed, figures recorded with ``--record``; then
                 ``signoff run signoff/sce_fast.toml --release`` on that build
                 passed with nothing open, and ``make views`` wrote the views
                 of 1.1 and of the grade with the pin map unchanged
R21              ``make signoff`` at ``d8841a0``: the same three layouts and
                 results, the first sign-off of the grade
R19, R20         the gap on the 1.1 layout, and the grade's layouts A and C
================ ================================================================

============================== ================ ================
Figure (sign-off)              1.1 (R17, R21)   1.2 (R21, R22)
============================== ================ ================
Core period                    868 ps           800 ps
Setup slack at SS              +31.5 ps         +20.8 ps
Hold slack at FF               +6.0 ps          +15.2 ps
Synthesized cells              33,188           33,687
Placed cells                   45,057           47,130
SLVT share                     11.0%            10.3%
Power on the busy workload     139.0 mW         151.1 mW
Static IR drop, worst rail     0.85%            0.91%
============================== ================ ================

``make views`` writes the grade's views into ``build/fast/views/`` beside
those of 1.1, with Liberty models at 800 ps, and checks their pin map against
``doc/pin_map.csv`` (``make fast-views`` writes the grade's alone); R22 ran
it at ``67adfcc``, and both pin maps equal the committed one. After
``67adfcc``, ``7627d8c`` added the vectorless IR estimate (``make
ir-vectorless``, R23), which changes no build. *Scatter-correction engine:
integration notes* (The 1.25 GHz grade) lists what differs for the top.

Release 1.1
-----------

Release 1.1 adds one read-only register, ``SAT_COUNT`` at 0x000C: the number
of samples that the correction of the last north frame clipped
(*Scatter-correction engine: interface*, Registers). Ports, pins, outline,
floorplan, clock tree and every 1.0 cell's place are those of release 1.0.

The change was made as a functional ECO on the routed 1.0 database
(``make eco``, record R16): the patched RTL (``eco/rtl.patch``) was
synthesized, its 50 new and 21 changed registers were brought into the
database with their fan-in cones (743 cells by the synthesis difference),
282 dead gates were swept, the new cells were placed and legalised with the
1.0 cells locked and routed incrementally, and the 50 new scan flops joined
scan chain 2. 842 cells were added in all, 99 of them by the ECO's timing
repair, and no 1.0 cell moved.

================ ================================================================
Run              Result
================ ================================================================
R17              ``make signoff`` from a fresh clone of ``d4bab30`` and an empty
                 build folder: release 1.0 rebuilt bit for bit and SIGNOFF PASS;
                 the ECO layout SIGNOFF PASS with its ``[frozen]`` table met;
                 every own check passed on both layouts; figures recorded with
                 ``--record``
R18              ``signoff run signoff/sce_eco.toml --release`` on the R17 build:
                 the release bars passed with nothing open
R16              the five ECO runs that decided the method
================ ================================================================

============================== ================ ================
Figure (sign-off)              1.0 (R14, R17)   1.1 (R17)
============================== ================ ================
Setup slack at SS              +30.7 ps         +31.5 ps
Hold slack at FF               +5.8 ps          +6.0 ps
Synthesized cells              32,664           33,188
Placed cells                   44,497           45,057
Power on the busy workload     138.8 mW         139.0 mW
Static IR drop, worst rail     0.85%            0.85%
Cells added by the ECO         n/a              842
Cells moved by the ECO         n/a              0
============================== ================ ================

The 1.1 bench (``eco/bench.patch``) adds the run ``sat_count`` and checks of
the count in five runs; the ten runs take about 27 s. The review of the
change (SC-1 to SC-14 in *Design review*) is covered by them, except SC-9
(four lanes), which is not run.

Hand-off views
--------------

``make views`` writes the views of release 1.1 from the ECO database into
``build/eco/views/`` (``make views VIEW_BUILD=build/sce`` gives those of 1.0):
the merged GDS, the abstract LEF with the M8/M9 supply straps, Liberty timing
models at SS and FF written one corner a session, the final netlist with its
scan chains, SPEF at both corners, the constraints of both modes as read, and
the pin map, which must equal ``doc/pin_map.csv`` (``check-pin-map``).
*Scatter-correction engine: integration notes* says how to place, power,
clock and bring up the block.

Known limits
------------

* The macros are the kit's fake SRAMs, with typical-only timing, estimated
  power and no layout, so timing, power and IR figures that involve them are
  estimates, and DRC and LVS stop at their boundary.
* The DRC deck judges sampled windows, so part of the die may never have
  been judged; the draws of 1.0 and 1.1 did not measure their overlap.
* Power leaves out glitches. The busy workload drops 0.85% (0.91% in the
  1.25 GHz grade); a vectorless estimate on the routed layouts, with about
  eight times its logic power, drops 2.00% in 1.0 and 1.1 and 2.32% in the
  grade (R23), under the 3% limit; its activity of 0.1 is a convention.
* FF hold closes with about +6 ps on a scan input port in 1.0 and 1.1, so
  the top must time hold across the boundary flat. The grade's least FF
  hold is +15.2 ps, into an estimate SRAM.
* In the grade, the accumulator clocks of lanes 0, 1, 2 and 7 arrive 8 to
  30 ps after their front clocks, because the subtree behind the
  accumulator gate is one buffer level deeper (R20); the subtrees were not
  balanced further.
* The grade's clock tree and global route steps (``flow/fast``) repeat most
  of the 1.0 stage scripts, which had to stay unchanged, so a fix to one
  must be made in both.
* ``LANES`` = 4 is simulated in two short runs only, and not with the count.
* The north order must not fall 65,536 frames behind the west order.
* Three mutants survive in both releases; the test plan argues each is
  equivalent under legal use. Sign-off's draw put no mutant into the count's
  lines, which a hand-made probe of twelve mutants covers (*Test plan*).

Figures by release
------------------

Every release's figures against the specification, from the runs named in
the last column (R14 for 1.0, R17 for 1.1, R21 and R22 for 1.2, R27 for 1.3,
R28 to R30 for 1.4; later runs repeated the figures of the releases they
rebuilt). The
README gives the specification and the current release of each grade. The
SRAMs have typical-only timing views (derated 10%) and no power model beyond
the specified estimates, so timing, power and IR figures that involve them
are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1 (``d4bab30``)
     - Release 1.0 (``43ecd45``) where it differs
     - Release 1.2, 1.25 GHz (``67adfcc``)
     - Release 1.3, spares (``db45939``)
     - Release 1.4, metal change (``d54c4c5``)
     - Run
   * - Core clock, setup at SS 0.63 V 100 C, 5% OCV, 26 ps
     - 868 ps (800 ps in 1.2 to 1.4)
     - slack +31.5 ps (TT +157.1, FF +208.3)
     - +30.7 ps (TT +156.0)
     - 800 ps: slack +20.8 ps (TT +131.2, FF +183.3)
     - 800 ps: slack +10.2 ps (TT +143.5, FF +191.6)
     - 800 ps: slack +9.9 ps (TT +120.0, FF +179.2)
     - R17, R14, R21, R27, R28, R29
   * - Hold at SS and FF, 8 ps
     - slack >= 0
     - SS +19.6 ps, FF +6.0 ps
     - SS +18.4, FF +5.8
     - SS +35.9 ps, FF +15.2 ps
     - SS +51.2 ps, FF +14.3 ps
     - SS +51.2 ps, FF +14.2 ps
     - R17, R14, R21, R27, R28, R29
   * - Ring clock and scan shift
     - 10 ns
     - shift setup +616.3 ps at SS, hold +6.0 ps at FF
     - +627.2, +5.8
     - shift setup +542.5 ps at SS, hold +15.2 ps at FF
     - shift setup +510.6 ps at SS, hold +14.3 ps at FF
     - shift setup +510.7 ps at SS, hold +14.2 ps at FF
     - R17, R14, R21, R27, R28, R29
   * - Port budgets west / north / east / ring
     - 304 / 434 / 347 ps / 4.0 ns
     - met (sign-off ``sdc``, ``slack``), port skew 26.9 ps
     - 21.6 ps
     - 281 / 400 / 320 ps / 4.0 ns: met, port skew 13.1 ps
     - as 1.2: met, port skew 13.0 ps
     - as 1.2: met, port skew 13.3 ps
     - R17, R14, R21, R27, R28, R29
   * - Throughput, cycles between pair results
     - 4,800
     - 4,800
     - 4,800, R28, R29
     -
     - 4,800
     - 4,800
     - bench ``workload``, R17, R21, R27
   * - Cycles per complex frame
     - at most 11,525,000
     - 11,520,950
     - 11,521,002, R28, R29
     -
     - 11,520,950 (9.22 ms at 800 ps)
     - 11,520,950 (9.22 ms at 800 ps)
     - full-frame run, R17, R21, R27
   * - Coefficient fetch, ring index to lane operand
     - at most 4 cycles, every bank
     - 4 edges for all 8 banks and 8 lanes
     - 4 edges for all 8 banks and 8 lanes, R28, R29
     -
     - 4 edges for all 8 banks and 8 lanes
     - 4 edges for all 8 banks and 8 lanes
     - own check ``fetch``, R17, R21, R27
   * - Outline
     - 1.25:1 at 52% starting utilization
     - 272.70 x 218.16 um, 55.0% routed
     - 54.9%
     - same outline, 55.3% routed
     - same outline, 55.7% routed
     - same outline, 55.7% routed
     - R17, R21, R27, R28, R29
   * - TSV keep-out
     - 6% of the outline, centred, centre at a third of the height
     - the same keep-out, no cells, no M1-M5 wire
     - 66.7 x 53.4 um, no cells, no M1-M5 wire, R28, R29
     -
     - the same keep-out, no cells, no M1-M5 wire
     - the same keep-out, no cells, no M1-M5 wire
     - own check ``layout``, R17, R21, R27
   * - Routing layers
     - M1-M7 signals, M8-M9 power
     - as specified, 0 router violations; V7 to M9 those of 1.3
     - as specified, 0 router violations, R28, R29
     -
     - as specified, 0 router violations
     - as specified, 0 router violations
     - R17, R21, R27
   * - Static IR drop, per rail
     - at most 3%
     - VDD 0.81%, VSS 0.85% on the busy workload (139.0 mW)
     - same drop at 138.8 mW
     - VDD 0.89%, VSS 0.91% at 151.1 mW (macros at 1250/1152)
     - VDD 1.08%, VSS 0.92% at 151.5 mW
     - worst rail 1.08% at 151.5 mW
     - R17, R14, R21, R27, R28, R29
   * - SLVT share
     - at most 32% of cells
     - 11.0%
     - 10.8%
     - 10.3%
     - 8.6%
     - 8.6%
     - own check ``vt``, R17, R21, R27, R28, R29
   * - DRC, LVS
     - no class of error beyond a stock block's
     - 0 judged markers in the sampled windows, LVS clean
     - 0 judged markers in six draws, LVS clean
     - 0 judged markers in the sampled windows, LVS clean
     - 0 judged markers in the sampled windows, LVS clean
     - 0 judged markers in the sampled windows, LVS clean
     - R17, R12, R21, R27, R28, R29
   * - Size
     - about 50,000 cells (corrected to about 33,000 by trial synthesis)
     - 33,188 in the patched netlist, 45,057 placed
     - 32,664 synthesized, 44,497 placed
     - 33,687 synthesized, 47,130 placed
     - 33,687 synthesized, 49,043 placed (1,516 spares)
     - 33,130 synthesized, 49,043 placed (23 spares in use)
     - R01, R17, R21, R27, R28, R29
   * - ``SAT_COUNT`` (release 1.1)
     - per interface, Registers
     - ten bench runs pass against the model, twelve hand-made mutants caught
     - absent (0x000C answers BAD_ADDRESS)
     - as 1.1: ten bench runs pass at 0.8 ns
     - as 1.1 (same RTL and bench)
     - as 1.1, with ``CLEAR_COUNTS`` and the revision: eleven bench runs, sixteen hand-made mutants caught
     - R17, R21, test plan, R28, R29
   * - ECO (release 1.1)
     - no 1.0 cell moved, ports, pins, outline and clock tree kept
     - metal only on 1.3: 0 cells added, removed, resized or moved; 23 spares taken, 34 nets added or rewired, 55 rerouted
     - 0 moved, 842 added (743 by the synthesis difference), 282 swept, 2,030 nets rerouted, R28, R29
     -
     - n/a, built anew; pins as ``doc/pin_map.csv``
     - 1,516 spare cells; a metal-only trial kept the frozen table
     - R16, R17, R21, R26
   * - ``LANES`` = 4
     - 45 frames/s, every other frame discarded
     - not built
     - walk and frame-discard rule pass in RTL simulation (1.0 RTL), R28, R29
     -
     - not built
     - not built
     - R13
