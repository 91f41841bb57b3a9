R16: the saturation count as an ECO on the routed 1.0 database
================================================================

Release 1.1 adds ``SAT_COUNT`` (*Scatter-correction engine: interface*,
Registers) without a new build: the patched RTL is synthesized, its changed
registers and their fan-in cones go into the routed 1.0 database, the dead
gates are swept, and only new and resized cells are placed and routed
(``make eco``, ``flow/eco.tcl``). Five ECO runs decided how; all started
from the R14 database (DEF ``edac417ef523``) at 8 threads. Slacks below are
the flow's own final report on extracted wires (1.0 reads +23.7 ps setup at
SS and +13.3 ps hold at FF there, against +30.7 and +5.8 in sign-off).

What the synthesis difference needs
-----------------------------------

``scripts/eco_diff.py`` simulates the 1.0 netlist and the patched one on
shared random values of every register, port and macro output (262,144
patterns in eight segments of different bias, so that wide decodes such as
twelve address bits at zero are met) and compares the input function of
every register, clock gate, macro pin and output port. An input that reads
a new register counts as changed however rarely it shows: plain random
values missed ``link_rdata[13]``, whose difference needs a register read at
0x000C with the status OK. The result for the final RTL:

====================================== =====================================
Item                                   Count
====================================== =====================================
new registers                          50 (``u_correct.last_delay``,
                                       ``clip_sum``, ``clip_last``,
                                       ``clip_total``, ``sat_count``)
changed registers                      21 (``u_ring.link_rdata[19:0]``,
                                       ``u_regs.exec_status[1]``)
cells of their cones in the patched    693
netlist
synthesis difference                   743 cells
====================================== =====================================

The same script writes the 1.0 netlist with these edits applied
(``build/eco/synth/sce_eco.v``), which sign-off's equivalence check takes
as the synthesized netlist. The fresh synthesis of the patched RTL is
structurally far from the 1.0 netlist outside the cones, and sign-off's
equivalence check of the layout against it had not ended after 20 minutes
(on run C's layout), where the patched 1.0 netlist took 156 s.

Runs
----

Every run swept the same 282 cells and left 0 router violations. Cells added
count the cone cells and new registers, plus the repair's; moved counts 1.0
cells off their place; wires off counts the nets whose wires the stage took
off before routing. Before the ECO, 1.0 reads +23.7 ps and +13.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 7 8 8 8 22

   * - Run
     - Change
     - Added
     - Moved
     - Wires off
     - Setup (ps)
     - Hold (ps)
     - Result
   * - A
     - flags registered, then popcount, 20-bit add and publish in one cycle;
       1.0 synthesis settings
     - 684 (666 + 18 hold)
     - not checked
     - 747
     - -286.5
     - +13.8
     - the count's adder came out as a 13-level ripple behind a weak scan
       flop (176 ps at 13 fF), cells up to 18 um from their start
   * - B
     - the popcount registered instead of the flags; the count's logic built
       for 350 ps (``eco/synth.sdc``)
     - 784 (743 + 41 hold)
     - not checked
     - 743
     - -18.5
     - +10.9
     - count paths met; a 1.0 path (``req_addr[15]`` to
       ``link_rdata[24]``) slower for the new loads on its nets
   * - C
     - setup and hold repair on placement estimates, with the 1.0 cells held
     - 919 by sign-off's frozen check
     - 1
     - 692
     - +24.0
     - +13.7
     - the estimates showed 1.0 paths failing that pass when routed; sign-off
       counted 2,199 nets rerouted and one 1.0 cell moved a site
   * - D
     - repair on global routes, with 1.0 nets held too unless they reach a
       new cell; hold to 15 ps
     - 815 (743 + 72)
     - 4
     - 752
     - +17.6
     - +13.7
     - 19 new registers on one clock leaf (11 to 30 sinks) made it later and
       cut a lane's ``product_first`` path; the repair shifted four 1.0 cells
       by a site or two
   * - E
     - at most two new sinks a clock leaf; shifted 1.0 cells put back before
       legalisation
     - 842 (743 + 99)
     - 0
     - 770
     - +24.0
     - +13.9
     - the ECO of release 1.1; sign-off counted 2,030 nets rerouted (R17)

Run E is the ECO of release 1.1. Its log::

  ECO: 743 cells added, 50 of them registers
  ECO: 282 cells swept
  ECO: largest move in legalisation 14.2 um
  ECO: new registers on 26 clock leaves
  Scan: 50 registers put into chain 2 ahead of u_engine.u_crossbar.coef\[62\]$_DFF_P_
  ECO: routed estimate before repair: setup -34.8 ps at ss, hold -28.2 ps at ff
  ECO: 99 cells added by repair
  ECO: 3 cells of 1.0 moved after the repair _39758_ _40083_ _56060_
  ECO: 0 cells of 1.0 moved after the second legalisation
  ECO: routed estimate after repair: setup 21.8 ps at ss, hold 16.6 ps at ff
  ECO: 0 cells of 1.0 moved or changed
  Route: 0 violations left by the router

Why the ECO's hold target is 15 ps
----------------------------------

The flow repairs hold to 25 ps because estimates on global routes read up
to 16 ps better than extracted wires at the SRAM inputs. None of the new
paths reaches an SRAM. At 25 ps, in a run between C and D whose repair did
not yet hold the 1.0 nets, it added 161 hold buffers, some of them on 1.0
paths. At 15 ps, with the 1.0 nets held, it added 50, and the ECO layout's
worst hold at FF stays on the 1.0 scan input (R17).

Targets of the ECO
------------------

The ECO's sign-off configuration (``signoff/sce_eco.toml``) holds these as
goals:

* No 1.0 cell moves (``cells_moved`` = 0), since a locked placement is what
  makes the ECO an ECO; run C's single moved cell is why the stage now
  fails when one does. That guard compares every 1.0 cell's place and master
  with the start; in run D it listed the four shifted cells, when it only
  printed them, and the stop on a non-empty list was added before run E.
  It has not been seen to stop a run since, because run E moves nothing;
  sign-off's frozen check failed on run C's moved cell independently.
* Cells added at most 900: the synthesis difference of 743 cells, plus the
  repair's buffers and resized cells on the new nets (99 in run E), with
  room for about 60 more if a later patch needs them.
* Nets rerouted are counted and recorded, with no bound: 2,030 in R17,
  the ECO's own nets, the 1.0 nets that gained or lost a pin, and the
  neighbours that the router moved.
* Worst setup and hold slack no worse than release 1.0's recorded sign-off
  figures, +30.688 ps and +5.779 ps.

Not checked here
----------------

The five runs were judged by the flow's report only; sign-off figures of the
ECO layout are in R17. No run tried a spare-cell or metal-only ECO, since
the change needs 50 registers and the layout has no spares.
