Releases
========

The scatter-correction engine ``sce`` goes to chip integration as one flat
ASAP7 block of 272.70 x 218.16 um at 1.152 GHz, with ``LANES`` = 8 and 17
SRAM macros. Each release is named by the commit of its design and flow; the
repository carries no tags. Later commits on ``main`` add only run records
and documents unless a release below says otherwise.

============ ============ ===================================================
Release      Commit       Contents
============ ============ ===================================================
1.1          ``d4bab30``  1.0 with ``SAT_COUNT`` (0x000C), made by an ECO on
                          the routed 1.0 database
1.0          ``43ecd45``  the block as first released
============ ============ ===================================================

``make signoff`` at the 1.1 commit rebuilds release 1.0 from an empty build
folder, applies the ECO and signs off both, so 1.0 stays buildable and
signed off beside 1.1. After R17 one change touched the make files: the own
checks take the ECO's build folder as ``CHECK_BUILD`` instead of ``BUILD``,
under which make had met the ECO's stages as second recipes of the 1.0
stage rules. ``make eco-own-checks`` on the R17 layout then gave the same
results, without those warnings. The probe of hand-made mutants of the count
(``tests/count_mutants.sh``) also came after ``d4bab30``; it reads the same
patched sources and changes no build.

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
* Power leaves out glitches. The busy workload drops 0.85%; a vectorless
  estimate with about four times its logic power reached 3.9% beside the
  keep-out.
* FF hold closes with about +6 ps on a scan input port, so the top must time
  hold across the boundary flat.
* ``LANES`` = 4 is simulated in two short runs only, and not with the count.
* The north order must not fall 65,536 frames behind the west order.
* Three mutants survive in both releases; the test plan argues each is
  equivalent under legal use. Sign-off's draw put no mutant into the count's
  lines, which a hand-made probe of twelve mutants covers (*Test plan*).
