Integration notes
=================

``sce`` is delivered as one flat hard block of 272.70 x 218.16 um. This note
is for the chip integrator: how to place, power, clock and bring up the
block, and which views come with it. Port behaviour and registers are given
in *Scatter-correction engine: interface*, and the function in
*Scatter-correction engine: specification*. Figures name the run of the
runs table that made them.

Hand-off views
--------------

``make views`` builds every view from the closed routed database of each
current release, into ``build/r17/views/`` for release 1.7 (1.152 GHz) and
``build/r18/views/`` for release 1.8 (1.25 GHz):

=================== =============================================================
View                Contents
=================== =============================================================
``sce.gds``         merged layout; the 17 macros are the kit's black boxes
``sce.lef``         abstract with the signal pins, obstructions on M1 to M9, and
                    the M8/M9 supply straps as VDD and VSS pins
``sce_ss.lib``      timing model at SS (0.63 V, 100 C), written in a session of
                    its own
``sce_ff.lib``      timing model at FF (0.77 V, 0 C), written in a session of its
                    own, so that it carries the fast clock-to-output
``sce.v``           final netlist, with the eight scan chains
``sce_ss.spef``     parasitics at the slow corner, and ``sce_ff.spef`` at the
                    fast one
``sce_func.sdc``    constraints of each mode as read, with ``sce_shift.sdc``
``sce_pins.csv``    the pin map (below), also committed as ``doc/pin_map.csv``
=================== =============================================================

The timing models and the written constraints leave out the board's driving
cell, which the top replaces with its own drivers. The timing models carry
the port budgets of the constraints.

Placement and abutment
----------------------

The block is placed unrotated, with its west edge against the demodulation
front end and its north edge toward the SoC fabric. Pins are on M4 (west and
east edges) and M5 (north and south edges), 84 x 24 nm, on the kit's
tracks. ``scripts/pin_map.py`` writes every pin's direction, edge, layer and
centre from the routed DEF into ``doc/pin_map.csv``:

======================== ====== ===== ==== ===================================
Interface                Edge   Layer Pins Span along the edge (um)
======================== ====== ===== ==== ===================================
west stream              west   M4    28   37.5 to 46.9 (27 in, ``west_ready``
                                           out)
north stream             north  M5    50   148.4 to 213.7 (49 in,
                                           ``north_ready`` out)
core clock and reset     north  M5    2    124.4 to 126.1
register ring            north  M5    18   78.0 to 79.7
ring clock and reset     north  M5    2    79.2 to 79.8
east stream              east   M4    50   173.3 to 186.1 (49 out,
                                           ``east_ready`` in)
scan and test            south  M5    18   31.7 to 100.9, west of the keep-out
======================== ====== ===== ==== ===================================

The abutting blocks should keep their own pins within these spans, so that
the west and north streams need no detour. The constraints leave the logic
outside the block 304 ps of each west path, 434 ps of each north, reset and
test path, 347 ps of each east path and 4.0 ns of each ring path, counted
from the block's mean clock arrival (see Clocks).

The keep-out and what the top may route
---------------------------------------

The pixel die's TSV field lies over a keep-out of 66.7 x 53.4 um inside the
block, centred left to right, with its centre 72.7 um above the south edge
(x 103.0 to 169.7 um, y 45.9 to 99.4 um). It holds no cells, no macros and
no M1 to M5 wiring, and the top must put none there either. The block's M8
and M9 supply straps do cross it, as the specification allows.

The abstract obstructs M1 to M9 over the whole block, so the top routes no
signal over it. The top reaches the block only at its signal pins and at the
M9 straps.

Power
-----

The block uses M1 to M7 for signals and M8/M9 for its supply. VDD and VSS
straps run east-west on M9, 1.6 um wide, alternating every 2.7 um (40 of
each), over north-south M8 straps of 0.8 um alternating every 1.35 um. The top feeds
them from its bumps. The IR analysis assumes VDD and VSS bumps of 16 um on a
50 um pitch for each rail, the VDD array centred on the block and the VSS
array offset by half a pitch in both directions, with no bump over the
keep-out: 24 VDD and 22 VSS bumps land on the block. ``make bumps`` writes
the feed points under them, which the sign-off configuration lists.

On the busy workload the block draws 139.0 mW at TT in release 1.1 (138.8 mW
in 1.0), 199 mA on each rail, and its static drop is 0.81% on VDD and 0.85%
on VSS in both releases (R17, R14).
The specification's 3% belongs to the block alone: the SoC grid's drop from
the supply to the bumps adds to it, so the top must budget that part
separately.

Clocks
------

``clk`` (1.152 GHz) clocks the core and every macro, and ``ring_clk``
(100 MHz) the ring node. The two are asynchronous, and every crossing between
them is synchronized inside the block. The port budgets count from the mean
clock arrival at the block's registers, so the top must balance its clock
tree to the block's insertion delay: in release 1.7, 287 ps for ``clk`` and
111 ps for ``ring_clk`` at SS (170 and 65 ps at FF), from the ``clk`` and
``ring_clk`` pins (R33). The Liberty models
include that latency in their arcs.

Resets and software order
-------------------------

Both resets are active low, may be asserted at any time without a clock, and
are released inside the block through two-flop synchronizers. The ports
close as soon as a reset asserts, and the registers take it at the next
clock edge of their domain, all at that edge. Either reset may be used
alone. A pulse of any width resets its whole domain, and the ring reset
also the core side of the ring crossing.

``rst_n`` resets the core: every register, the frame flow and ``CTRL``
(ENABLE, BYPASS and NORTH_EN clear). The macros keep their contents, but
the block treats every buffer as free. An access in flight is answered
ABORTED, and one that arrives during the reset IN_RESET. After ``rst_n``:

1. Read ``ID`` (0x5CE00008 with eight lanes, 0x5CE00108 in releases 1.4, 1.6
   and 1.8).
2. Load or reload the kernels through the access window (macros 8 to 15, one
   32-bit write a word).
3. Stop the correction pass DMA and restart it at a frame's first pixel,
   because the north port carries no frame marker.
4. Set ``CTRL`` to ENABLE | NORTH_EN.

``ring_rst_n`` resets the ring node and the core side of the crossing. The
core keeps working, and an access in flight is dropped without a response.
It takes effect once or not at all, by the eighth ``clk`` edge after
``ring_rst_n`` falls. After ``ring_rst_n``, software repeats the access that
had no answer, once it has read back the state that the access would have
changed.

At power-up, release ``ring_rst_n`` and ``rst_n`` in either order and follow
the ``rst_n`` steps. To change kernels in operation, clear ENABLE, wait
until ``STATUS`` bits 3..0, 8 and 9 all read 0 (both source buffers free,
binning and the engine idle), load, and set ENABLE again. A frame binned
before the disable waits for a free estimate buffer, so the correction pass
must go on meanwhile. Frames that arrive while ENABLE is clear keep their
place in the north order and pass the correction pass unchanged.

Release 1.1 adds ``SAT_COUNT`` (0x000C), the samples that the correction of
the last north frame clipped. Read 0x000C once after reset to tell the
releases apart (OK in 1.1, BAD_ADDRESS in 1.0). To tune kernels against it,
read ``SEQUENCE``, ``SAT_COUNT`` and ``SEQUENCE`` once a frame period: where
both north numbers agree, the count belongs to the frame before that number
(*Scatter-correction engine: interface*, Registers).

Correction-pass DMA
-------------------

The SoC returns each first-pass frame on the north port, in the order the
west port received them, as 153,600 transfers of two pixels. A frame that
the SoC will not return must be skipped with the ``SKIP`` command before its
north turn comes, or the north order waits for it. To skip a frame whose
estimate is still being computed, clear NORTH_EN, wait until ``STATUS``
shows its estimate complete, ``SKIP``, and set NORTH_EN again. The north
order must not fall 65,536 frames behind the west order, because sequence
numbers are 16 bits. ``north_ready`` stays low while NORTH_EN is clear and
while nine transfers wait for ``east_ready``.

Register ring
-------------

The ring runs at 100 MHz with eight-byte packets and no back-pressure.
A forwarded byte leaves one ``ring_clk`` cycle after it arrived. In the testbench a
whole access, from the first request byte to the last response byte, takes
about 240 ``clk`` cycles. The host must keep one request to the block in
flight at a time. Ring inputs and outputs have 4.0 ns of external
delay on each side.

Scan and test mode
------------------

Scan is full, with eight chains stitched by place after the first global
placement: chains 0 to 6 hold the core flops, on ``clk``, and chain 7 the
ring-domain flops, on ``ring_clk``. No chain mixes domains or ends on a
synchronizer's first stage. Scan flops invert (ASAP7's scan flop has only
QN), so a chain of an odd number of flops gives its input inverted. In
release 1.7 chains 0 to 6 hold 1,047 to 1,049 flops and chain 7 holds 114
(in 1.8, 1,047 to 1,050 and 114). ``make r17-own-checks`` (and
``r18-own-checks``) flushes every chain in simulation of the routed netlist and prints each
chain's length and polarity. Shift runs both clocks
at 100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1; ``test_mode`` opens
every clock gate and holds the macros' chip enables off. The seven reset
synchronizer flops with an asynchronous clear are not on a chain, and the
three that end the synchronizers' second chains are. In functional mode both test inputs
must be tied low. The scan inputs have the least hold slack of the block at
FF, with an external minimum delay of 0: +14.1 ps in release 1.7 from
``scan_in[6]`` and +12.0 ps in 1.8 from ``scan_in[4]``, each to its chain's
first flop (R33), so a scan input must change no earlier than the block's
mean clock arrival.

Figures that rest on abstract or typical views
----------------------------------------------

The 17 macros are the kit's fake SRAMs and register file. They come with a
LEF abstract, a typical-only Liberty view and no layout, so:

* timing at SS and FF uses the typical macro timing derated by 10%;
* macro power is the specification's estimate (6, 1.5 and 1 mW a macro)
  added to the Liberty internal power, and IR drop rests on it;
* the GDS holds the macros as black boxes, so DRC and LVS stop at their
  boundary.

Every such figure is an estimate until the real memories' views replace
these.

The 1.25 GHz grade
------------------

Release 1.8 is the 1.25 GHz grade, built for a core clock of 800 ps. It has
the outline, keep-out, pins, supply straps and bump plan of release 1.7: its
floorplan puts every pin where ``doc/pin_map.csv`` has it, and the pin map of
its views equals that file, so the SoC can take either grade in the same
slot. Its function is that of 1.7 with ``CLEAR_COUNTS`` and the revision in
``ID``.

What differs for the top:

======================================= ================== ==================
Item                                    1.7 (1.152 GHz)    1.8 (1.25 GHz)
======================================= ================== ==================
``clk`` period                          868 ps             800 ps
West inputs and ``west_ready``          304 ps             281 ps
North inputs and ``north_ready``        434 ps             400 ps
East outputs and ``east_ready``         347 ps             320 ps
Other inputs and outputs                434 ps             400 ps
``clk`` insertion delay, SS / FF        287 / 170 ps       275 / 165 ps
``ring_clk`` insertion delay, SS / FF   111 / 65 ps        106 / 63 ps
Power on the busy workload (TT)         139.1 mW           151.4 mW
Static IR drop, worst rail              0.88%              0.92%
Least FF hold slack                     +14.1 ps, scan in  +12.0 ps, scan in
Spare cells                             none               1,531
======================================= ================== ==================

The external delays are the budgets that the block leaves to its
neighbours: at 800 ps the front end, the DMA and depth unwrapping must deliver
23, 34 and 27 ps sooner than at 1.152 GHz. The insertion delays of the two
grades differ by 12 ps at SS, so a top that holds both grades in one slot must
balance its tree to the grade it places. Figures are from R33.

Spare cells and changes in metal only
-------------------------------------

Release 1.8 carries 1,531 spare cells in its base layers, placed by the spare
stage of release 1.3 after detailed placement. ``make views`` puts them in
the netlist of its views.

The spares are placed in islands over the
standard-cell area, denser where changes are likely (*Scatter-correction
engine: specification*, Spare cells):

=================== ===============================================================
Island names        Where
=================== ===============================================================
``gCC_RR``          grid of 25 um tiles, column CC and row RR from the core's lower
                    left corner
``regs``            register file
``frame0`` to ...   clusters of 150 registers in the frame control (``frame``),
                    correction stage (``correct``), blend and sequencer
``lane0`` to ...    each lane
``ring``, ``rNN``   ring node, with flops on ``ring_clk``
``test``            beside the scan and test pins
``cNN``             registers of ``clk`` beyond the grid's reach
=================== ===============================================================

Every spare is named ``spare_<island>_<kind>_<index>``:

=========== =================== ===============================================
Kind        Cell                Note
=========== =================== ===============================================
flop        SDFHx1 (RVT)        on a leaf of the ungated ``clk`` tree, or on its
                                island's ``clock_spare_buffer_N`` on such a leaf
                                (32 to 59 ps later at SS, R33); D, SI and SE tied
                                low, QN open, no reset, not on a chain
ringflop    SDFHx1 (RVT)        the same on ``ring_clk``
nand2, nor2 NAND2x1, NOR2x1     LVT, like every gate below
ao21, oa21  AO21x1, OA21x2
ao22        AO22x1
inv         INVx1
buf2, buf4  BUFx2, BUFx4f
delay1, 2   HB1xp67, HB2xp67    hold repair
tie         TIELOx1             drives ``spare_<island>_tie_net_<n>``, at most
                                36 spare inputs
=========== =================== ===============================================

Every spare input is on a tie net and every output is open. Spares other than
flops, and the tie nets, are fixed and marked dont_touch; the flops are fixed.
A spare is free while all its inputs are still on a tie net.

Release 1.4 was made in metal only on the routed database of release 1.3,
by ``flow/metal_eco.tcl`` from the edit list that ``scripts/metal_map.py``
writes. Both stay in the tree, and their make rules (``make metal-eco``,
``METAL_EDITS=FILE``) are those of commit ``e58aaa1``; a change in metal on
release 1.8 takes them back, pointed at 1.8's routed database. The edit list takes spares by name (``take_spare``, which
clears the spare's mark) and rewires pins (``connect_pin``, ``disconnect_pin``);
it adds no cell. The stage routes again only the nets that the edits touched,
with the signal layers of the block, and stops if any cell was added, removed,
resized or moved, or if the router leaves a violation. The final database,
GDS and reports then follow as for any layout. The logic
of the fix is synthesized from the new RTL and mapped onto spares within
reach (30 um) of the logic it joins (*Scatter-correction engine:
specification*, Release 1.4 in metal).

Such a change may alter M1 (only where a new V1 via lands on a pin), V1 to
V6 and M2 to M7. The base layers, V7, M8, V8 and M9 stay as they are. The
sign-off configuration of the fix (``signoff/sce_metal.toml`` for 1.4) is
that of the base release with the fix's design file and build folder, its
resynthesized netlist as ``files.synth`` and this table (for a fix on 1.8):

.. code-block:: toml

   [frozen]
   start = "build/r18/6_final.def"
   keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["V7", "M8", "V8", "M9"]
   reason = "a change in metal only on the routed database of release 1.8"

``clock_tree`` stays in the list because the spare flops already hang on the
tree. A fix that uses a spare flop must also run the scan check and hold at
FF in shift mode again, since adding it to a chain makes a new scan-input
hold path, and a fix that adds a crossing into ``ring_clk`` spares needs a
crossing entry of its own. A trial of the stage with a rewiring that
changes no function (``tests/metal_eco_rewire.tcl``) is in R26.

The clear command and the revision
----------------------------------

Release 1.4 added two register changes to the 1.25 GHz grade, made in metal
only on release 1.3 (R28). Releases 1.6 and 1.8 keep them; releases 1.5 and
1.7 have neither:

======= ============ ======================================================
Address Name         Releases 1.4, 1.6 and 1.8
======= ============ ======================================================
0x0000  ID           bits 15..8 read the revision, 1 (0x5CE0_0108 with eight
                     lanes; the other releases read 0x5CE0_0008)
0x0004  COMMAND      operation 0 is ``CLEAR_COUNTS``: always OK, and
                     ``DROP_COUNT`` and ``ERROR_COUNT`` become 0 together
                     (the other releases answer REFUSED)
======= ============ ======================================================

After ``rst_n``, read ``ID`` first. Bits 15..8 at 1 mean release 1.4, 1.6 or 1.8,
which can clear the two counts with a ``REG_WRITE`` of 0 to 0x0004 instead
of a core reset. With 0 there, a ``REG_READ`` of 0x000C tells 1.1 to 1.3, 1.5
and 1.7 (OK) from 1.0 (BAD_ADDRESS). The clear takes effect at the edge at which every
``COMMAND`` operation does, and an event at that same edge is lost
(*Scatter-correction engine: interface*, Clearing the counts). Software that
samples the counts and then clears them should read them in the access just
before the clear, and take a count of 1 after the clear as one event since
it. Events between that read and edge C are cleared without being seen.


Releases 1.5 and 1.6: the mended rules
--------------------------------------

Releases 1.5 and 1.6 mend five faults of the earlier releases (R32). For
software three rules change, and the registers read as before:

* ``COMMIT_ESTIMATE`` is refused while a source buffer is filling or full, or
  binning takes a frame in the same cycle. Load and commit an estimate with
  ENABLE clear and both source buffers free (``STATUS`` bits 3..0 and 8 at 0).
* ``COMMIT_SOURCE`` and window accesses to the source macros and the row sums
  are granted next to a discarded ``west_sof``; each commit takes its own
  sequence number.
* The core side of the ring crossing samples the core reset one ``clk`` edge
  late. An access first seen in the first cycle with ``west_ready`` high
  after a core reset is answered IN_RESET and must be repeated, as after any
  IN_RESET.

A ring reset pulse of any width now resets the crossing as a long one does,
and an access that it cuts takes effect once or not at all by the eighth
``clk`` edge after ``ring_rst_n`` falls. Software cannot tell releases 1.5
and 1.6 from 1.1 and 1.4 by their registers.

Releases 1.7 and 1.8: resets at a clock edge
--------------------------------------------

Releases 1.7 and 1.8 are 1.5 and 1.6 with reset synchronizers of two chains
(R33). The registers of each domain take a reset at the first clock edge
after it asserts, all at that edge, while the ports still close at once and
open at the same edge as before. A ring reset that falls just before a
``clk`` edge can no longer make the link present a finished access again,
so an access that a ring reset cuts takes effect once or not at all, by the
eighth ``clk`` edge after ``ring_rst_n`` falls, wherever the fall lies. For
software nothing else changes, and the registers read as in 1.5 and 1.6.
