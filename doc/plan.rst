Scatter-correction engine: specification
========================================

The scatter-correction engine ``sce`` removes lens stray light from the complex
frames of a stacked 640 x 480 indirect time-of-flight sensor. Every complex
frame (12-bit I and Q per pixel, 90 frames/s, three modulation frequencies at
30 depth frames/s) passes the block twice. The first pass arrives from the
demodulation front end on the west edge and is binned 8 x 8 into an 80 x 60
source grid. The engine convolves that grid with a spatially variant ring
kernel and writes a scatter estimate for each of the 4,800 grid cells. In the
second pass the SoC's DMA returns the same frame on the north edge. We
upsample the estimate bilinearly, subtract it from every pixel and send the
corrected frame east to depth unwrapping.

The block is one flat ASAP7 design clocked at 1.152 GHz (868 ps). Its size is
set by the top-level parameter ``LANES``: 8 MAC lanes are built, and 4 is the
only other legal value. Ports, registers and the register ring are specified
in the interface description (*Scatter-correction engine: interface*). This
document gives the function bit-exactly, then the implementation plan.

Number formats
--------------

All samples are two's complement. A complex value packs I in the low half
and Q in the high half of its field.

============================ ========== ===================================
Quantity                     Format     Notes
============================ ========== ===================================
Pixel I, Q                   s12        west and north ports
Bin sum I, Q                 s18        64 pixels, exact
Source sample I, Q           s12        binned and normalized
Kernel coefficient           s16        units of 2^-20 per source
Product                      s28        sample x coefficient, exact
Accumulator                  s44        4,800 products, exact
Estimate cell I, Q           s12        saturated
Corrected pixel I, Q         s12        saturated
============================ ========== ===================================

"Round" below always means round half up: ``floor(v + 1/2)``, computed on
integers as ``(v + 2^(k-1)) >> k`` with an arithmetic shift. "Saturate"
clamps to -2048..2047.

First pass and binning
----------------------

A first-pass frame is 480 lines of 640 pixels in raster order, one pixel per
transfer. ``west_sof`` marks the first pixel of a frame and ``west_eol`` the
last pixel of every line. Bin (bx, by), with bx in 0..79 and by in 0..59,
covers pixels x = 8bx .. 8bx+7 and y = 8by .. 8by+7. Its I sum S (18 bits)
becomes the source sample ``(S + 32) >> 6``, which always fits 12 bits; Q is
treated alike.

A frame is malformed when ``west_eol`` is missing on pixel 639 of a line, is
set on any other pixel, or when ``west_sof`` arrives before the frame's last
pixel. A malformed frame is dropped at the offending pixel and counted in
``ERROR_COUNT``; a ``west_sof`` on that pixel starts the next frame once
the cut frame has been dropped, so its buffer is free for the new frame. Pixels
that arrive outside a frame are ignored. The west port never stalls the
sensor: ``west_ready`` is high whenever the core is out of reset.

Source grid in memory
~~~~~~~~~~~~~~~~~~~~~

Source n = 80·by + bx is stored in word n div 10, slot n mod 10, at bits
24·slot+23 .. 24·slot of a 256-bit word (I in the low 12 bits). Bits
255..240 are written as zero. A source buffer spans two macros: words 0 to
255 are in its first macro at address = word, words 256 to 479 in its second
macro at address = word - 256.

Rings and kernels
-----------------

For a source at (sx, sy) and an output cell at (cx, cy), let
s = (sx - cx)^2 + (sy - cy)^2. The ring r is the smallest integer r >= 0
with r(r+1) >= s. It is 0 only for s = 0 and otherwise satisfies
r^2 - r < s <= r^2 + r, so it is the rounded distance, and no tie exists
because s is an integer. On the 80 x 60 grid r reaches 99 (s = 79^2 + 59^2
= 9,722). Two horizontally adjacent cells see one source at rings that
differ by at most one.

The output grid is split into 4 x 4 field zones of 20 x 15 cells; zone
(zx, zy) covers columns 20zx .. 20zx+19 and rows 15zy .. 15zy+14. Each zone
has a kernel k(zx, zy, r) of 128 signed 16-bit coefficients, of which rings
0 to 99 are used.

Bank map
~~~~~~~~

The 512 coefficients live in eight banks of 256 x 32 bits, split by zone
parity and ring parity:

* bank = 4·(r mod 2) + 2·(zy mod 2) + (zx mod 2)
* address = 128·(zy div 2) + 64·(zx div 2) + (r div 2)
* the coefficient sits in bits 15..0; bits 31..16 are stored and read back
  over the ring, and not used by the engine.

Engine walk
-----------

The engine computes two horizontally adjacent cells per cycle. Pair p
(0..2399) holds cell A at (2·(p mod 40), p div 40) and cell B at
(2·(p mod 40) + 1, p div 40). For each pair it walks all 4,800 sources in
row-major order (n = 0 .. 4799), one source per cycle, and the next pair
starts in the cycle after the last source of the current one. A frame is
2,400 x 4,800 = 11,520,000 cycles, 10.0 ms of the 11.1 ms frame period, plus
at most 5,000 cycles of start and drain. With ``LANES`` = 4 a walk of P pairs
takes 9,600·P cycles plus the same at most 5,000 of start and drain.

The register ``WALK_START`` (a word index w, 0..479) starts the walk at pair
5w. Pairs before it are not computed and their estimate words are left as
they are in the buffer. It is 0 in normal use and lets a short simulation
reach the end of a frame. The engine reads ``WALK_START`` when it starts a
frame, so a write during a walk acts from the next frame.

Zone frame and lanes
~~~~~~~~~~~~~~~~~~~~

A cell blends the four zones whose centres surround it. Zone centres lie at
x = 20zx + 9.5 and y = 15zy + 7. The zone frame of cell (x, y) is

* fx = 0 for x <= 29, 1 for 30 <= x <= 49, 2 for x >= 50
* fy = 0 for y <= 21, 1 for 22 <= y <= 36, 2 for y >= 37

and its four zones are lower left (fx, fy), lower right (fx+1, fy), upper
left (fx, fy+1) and upper right (fx+1, fy+1), "lower" meaning the smaller row
index. Every frame boundary falls between an odd and an even column, so both
cells of a pair share one zone frame.

Lane L = 4·cell + slot, with cell 0 for A and 1 for B and slot 0..3 for
lower left, lower right, upper left and upper right. For each source the lane
multiplies the source sample by k(zone of its slot, ring of its cell) and
accumulates I and Q separately:

  acc_L = sum over the 4,800 sources of sample · coefficient

The largest product magnitude is 2^26, so 4,800 products need 40 signed
bits, and the 44-bit accumulators leave four bits of headroom. The first
source of a pair loads instead of adding.

The four zones of a frame have four different parity classes, and the two
rings of a pair are equal (one read serves both cells) or of different
parity (two different banks). No bank is ever asked for two words in one
cycle.

Blend
~~~~~

With a = clamp(2x - 19 - 40·fx, 0, 40) and b = clamp(y - 7 - 15·fy, 0, 15),
the horizontal weight of the right zones is hr = floor((256a + 20) / 40) and
the vertical weight of the upper zones is vu = floor((512b + 15) / 30), both
0..256 (the rounded 256a/40 and 256b/15). With hl = 256 - hr and
vl = 256 - vu:

  T = hl·vl·acc_LL + hr·vl·acc_LR + hl·vu·acc_UL + hr·vu·acc_UR

The weights sum to 2^16 and the coefficient unit is 2^-20, so the estimate
cell is E = saturate((T + 2^35) >> 36), for I and Q alike. T needs 61 bits
and is computed exactly.

Example: cell (10, 8) has fx = 0, fy = 0, a = 1, b = 1, hr = 6 and vu = 17.

Estimate in memory
~~~~~~~~~~~~~~~~~~

An estimate buffer spans two macros: the first holds the even cell rows and
the second the odd rows. Cell (x, y) is in address 8·(y div 2) + (x div 10),
slot x mod 10 (bits 24·slot+23 .. 24·slot, I low), of the macro for y mod 2.
Bits 255..240 are written as zero, and addresses 240 to 255 are not used.
Each word holds five pairs, so the blend writes a word after every fifth
pair, once, with all ten cells.

Correction pass
---------------

A north frame is 153,600 transfers of two pixels in raster order; transfer t
carries pixels 2t (bits 23..0) and 2t+1 (bits 47..24) of the frame, and
pixel i lies at x = i mod 640, y = i div 640.

For pixel (px, py) let U = 2px - 7 and V = 2py - 7 (positions in sixteenths
of a cell, relative to cell centres 8c + 3.5). Then

* cx = clamp(floor(U / 16), 0, 78) and wx = clamp(U - 16cx, 0, 16)
* cy = clamp(floor(V / 16), 0, 58) and wy = clamp(V - 16cy, 0, 16)
* e = (sum + 128) >> 8, where sum = (16-wx)(16-wy)·E(cx, cy) +
  wx(16-wy)·E(cx+1, cy) + (16-wx)wy·E(cx, cy+1) + wx·wy·E(cx+1, cy+1)
* the corrected pixel is saturate(pixel - e), for I and Q alike.

Rows cy and cy+1 lie in different macros of the buffer, so one read of each
serves the window. Where the window spans two words of a row (cells 9 and
10, 19 and 20, and so on, seven places a row), the previous word of each row
is kept in a register and the next word is read when the window first
reaches it. A frame in bypass, or one with no estimate, leaves the block
unchanged.

Saturation count (release 1.1). Firmware tunes the kernels per lens and needs
to see where the correction clips. For each north frame the block counts the
samples in which saturate(pixel - e) clipped (I and Q are separate samples,
so a frame counts at most 614,400 and 20 bits hold it) and publishes the count
in ``SAT_COUNT`` at the frame's last transfer, at the seventh rising edge of
``clk`` after the edge at which the north port takes it, whether the frame
was corrected or passed unchanged (a frame that passes unchanged counts 0).
A sample counts where the exact difference pixel - e lies outside -2048 to
2047, so a difference at either limit does not count. The count is taken at
the subtraction stage, and the pipeline up to it never stalls, so
back-pressure on the east port does not delay it. It resets to 0
with the core, and a frame cut by a core reset publishes nothing. The
register map and where a read meets the publication are under Registers and
Where requests meet in *Scatter-correction engine: interface*.

Frame flow
----------

Every first-pass frame takes the next west sequence number at its
``west_sof`` transfer, whether it is accepted or not, and every north frame
the next north sequence number, so north frames pair with first-pass frames
strictly in order. At ``west_sof`` the frame is accepted when ``ENABLE`` is
set and a source buffer is free (S0 first when both are). With ``LANES`` = 4
it must also follow a first-pass frame that was not accepted; a frame that
was accepted and later turned out malformed still counts as accepted, and a
``COMMIT_SOURCE`` does not count. After a core reset the first frame counts
as following a frame that was not accepted. A frame that is not accepted is discarded
and counted in ``DROP_COUNT``; its pixels are ignored up to the next
``west_sof``, so it is neither checked for framing nor counted in
``ERROR_COUNT``, and binning stays idle. A discarded or malformed frame keeps
its place in the north order as a frame without estimate.

===================== ===================================================
Buffer state          Meaning
===================== ===================================================
source free           may be filled by binning or the access window
source filling        binning writes it
source full           complete, waits for the engine
source computing      the engine reads it
estimate free         may be claimed by the engine
estimate computing    the engine writes it
estimate complete     waits for its north frame
estimate correcting   the correction pass reads it
===================== ===================================================

The engine takes full source buffers in sequence order and starts a frame
when an estimate buffer is free (E0 first when both are). ``ENABLE`` only decides whether new first-pass
frames are accepted, so every frame binned before a disable is still
computed. The source buffer is freed at the end of the walk.

The north sequence number n advances after the last transfer of a north
frame that had a first-pass frame, and at a granted ``SKIP``. The next north
frame in order, n, starts as follows:

* n is a frame with an estimate that is complete: it is corrected (or passed
  unchanged when ``BYPASS`` is set at its first transfer), and its estimate
  buffer is freed after its last transfer.
* n is a frame with an estimate still being computed, or not yet started:
  ``north_ready`` stays low until the estimate is complete.
* n is a frame without estimate: it passes unchanged and frees nothing.
* no first-pass frame n has started yet: with ``BYPASS`` set the north frame
  passes unchanged and consumes no sequence number; otherwise
  ``north_ready`` stays low.

A bypassed frame with an estimate holds its buffer in the correcting state
until its last transfer, although nothing reads it.

Sequence numbers are 16 bits wide, and a first-pass frame counts as started
while the west number differs from the north number. The north order must
therefore never fall 65,536 frames behind the west order (about 12 minutes
at 90 frames/s); past that the numbers alias and the next north frame is
taken as one whose first pass has not started.

``ENABLE`` takes effect at the next ``west_sof``, ``BYPASS`` at the next north
frame. ``NORTH_EN`` gates ``north_ready`` at once and resets to 0, so after a
core reset no north transfer is taken until software has restarted the DMA at
a frame's first pixel and set it. Software can skip the next north frame
(a frame the SoC will not return) with the ``SKIP`` command: it frees that
frame's estimate and advances the north order. It is refused once the
correction pass has taken a transfer of that frame, while its estimate is not
complete, and when no first-pass frame of that number has started.

Two test commands enter a window-loaded buffer into the flow:
``COMMIT_SOURCE`` turns a free source buffer into a full one with the next west
sequence number, and ``COMMIT_ESTIMATE`` turns a free estimate buffer into a
complete one with the next west sequence number. ``COMMIT_SOURCE`` is refused
while binning is busy, and ``COMMIT_ESTIMATE`` while a source buffer is
filling or full; both are refused when binning takes a frame in the same
cycle. A committed estimate is newer than every frame waiting for a buffer,
so the second rule keeps a buffer for each of them. A discarded frame's ``west_sof`` refuses neither, and in its cycle the
sof and the commit each take a number, the sof first.

With ``LANES`` = 4 a frame takes 23.04 million cycles, 1.8 frame periods, and
the engine serves 45 frames/s by taking every other frame. Discarding the
frame that follows each accepted one gives every accepted frame two periods;
taking whichever frame finds a free buffer would accept 0, 1, 3, 5, ... and
misalign the SoC's returns.

Clocks, resets and modes
------------------------

=========== ======== ============ ============= =======================
Clock       Port     func period  shift period  Use
=========== ======== ============ ============= =======================
clk         clk      0.868 ns     10 ns         core and all 17 macros
ring_clk    ring_clk 10 ns        10 ns         ring node, asynchronous
=========== ======== ============ ============= =======================

Each domain has its own active-low reset (``rst_n``, ``ring_rst_n``), asserted
asynchronously and released through a reset synchronizer of two chains. Both
chains capture the reset at once and release it after two clock edges. The
first chain's flops are cleared asynchronously, so its output asserts at any
moment. The second chain ends in a flop without an asynchronous clear, so
its output asserts at the first clock edge after the reset (the second, if
that flop resolves late). The other registers take a synchronous reset from
the second chain, because ASAP7's scan flops have no asynchronous reset, and
because a reset that changes only at a clock edge reaches every register of
its domain at the same edge. Every clock gate is open while its domain is in
reset, so that the reset reaches the registers behind it. ``west_ready``,
``north_ready`` and ``east_valid`` are gated by both chains of the core's
synchronizer, and ``ring_out_valid`` by both of the ring's: they close at
once, so no transfer completes at the edge where a reset takes hold, and
open when the registers leave reset.

A core reset alone returns the frame flow to its start: every buffer is
free, sequence numbers and counters are 0, ``CTRL`` and ``WALK_START`` are 0
and any output in flight is lost. Memory contents are kept. The ring node
keeps forwarding bytes and answers an access to this node with the status
``IN_RESET``. An access in flight in the core when ``rst_n`` is asserted is
answered with ``ABORTED`` (its effect is unknown) and its late completion is
ignored, because the core side of the crossing is reset with the ring, not
with the core. That side takes the core reset from the first chain, which
asserts at any moment, through one ``clk`` flop of its own before any
decision uses it. It sees the core reset one edge before the core's
registers take it, and holds a completed access for one cycle before it
answers, so an access whose execution cycle the reset cuts is still answered
``ABORTED``.

A ring reset alone clears the ring node and the core side of the crossing.
The core keeps working. An access in flight is dropped without a response,
and takes effect once or not at all, at the latest at the eighth ``clk`` edge
after ``ring_rst_n`` falls, wherever the fall lies against a ``clk`` edge.
The core side's registers take their reset from the second chain of a
``clk`` reset synchronizer, so all of them see the ring reset at the same
edge. That synchronizer is fed from the first chain of the ring side's, so
it captures the ring reset at once and leaves reset only after the ring
side has cleared its request at a ``ring_clk`` edge.

A reset pulse of any width, with or without its clock running, resets its
whole domain, and a ring reset also the core side of the crossing.

Every signal between the domains passes a two-flop synchronizer wrapper, and
data crosses only under a synchronized qualifier (a four-phase handshake
whose data is held stable while the request is high).

The timing modes are ``func`` and ``shift`` (scan shift with ``scan_en`` = 1,
``test_mode`` = 1 and both clocks at 100 MHz). Scan is full, with eight
chains: chain 7 holds the ring domain and chains 0 to 6 the core, so no chain
mixes domains, and none ends on a synchronizer's first stage. Clock gates
are ASAP7 ICG cells behind a wrapper with their test enable on ``test_mode``.
Macro chip enables are held off while ``test_mode`` is high.

Implementation
--------------

Planned size
~~~~~~~~~~~~

The first estimate of the block was about 50,000 cells. Trial synthesis of
the full RTL at the slow corner (run R01) gave 32,772 cells at ``LANES`` = 8
and 25,284 at ``LANES`` = 4, so the planned size is corrected to about
33,000 synthesized cells at ``LANES`` = 8, with every unit at full size.
The estimate was high because the blend is serial (one 61-bit add a cycle)
and the lanes hold only their products and accumulators. Eight lanes are
the top of the accepted range, so the block is neither padded nor cut to
meet the first figure. The placed block adds scan, the clock tree, hold and
repair buffers and tie cells to the synthesized count (about 44,500 cells
in the routed layout). Our own size check still holds the synthesized
count to 1.5 times the first estimate of 50,000, and the sign-off size bar
uses a planned size of 100,000, twice that estimate, because synthesis
settings alone move the count by half.

Memories
~~~~~~~~

================= ==================== ===== ================ ===============
Store             Macro                Count Size (um)        Power estimate
================= ==================== ===== ================ ===============
Source grid       fakeram7_256x256     4     33.25 x 84.0     6 mW each
Scatter estimate  fakeram7_256x256     4     33.25 x 84.0     6 mW each
Kernels           fakeram7_256x32      8     8.36 x 42.0      1.5 mW each
Bin row sums      fakeregfile_128x64   1     8.36 x 33.6      1 mW
================= ==================== ===== ================ ===============

The macros cover 25,434 um2. They have a typical timing view only, so the
constraints derate them by 10%, and every figure that rests on them is an
estimate. Their pins sit on the left edge in M4, and their supply pins are
M4 stripes.

Fetch budget
~~~~~~~~~~~~

The coefficient fetch is the path that sets the floorplan. Each of its four
stages has one clock period (868 ps less 26 ps of uncertainty and the 5%
derate):

===== ============================= ===========================================
Edge  Register                      Path into it
===== ============================= ===========================================
0     ring-index register           ring computation, pipelined in the sequencer
1     macro address capture         address and chip enable select, wire to the
                                    bank
2     bank read register            macro clock-to-output (218 ps, derated 10%)
3     crossbar register             wire from the bank and an 8:1 select
4     lane operand register         local distribution to the eight lanes
===== ============================= ===========================================

Edge 3 carries the longest wire. At roughly 0.1 ps/um on a buffered M5/M6
route, a bank 150 um from the crossbar costs about 100 ps of wire against
some 600 ps left after the select and the register overheads, so the bound
holds for every bank position that the keep-out allows.

Floorplan
~~~~~~~~~

The outline is a rectangle of 1.25:1 at 52% starting utilization (standard
cells and macros over the core), fixed at RTL freeze from the synthesized
area. The RTL was frozen with ``LANES`` = 8 at 32,681 synthesized cells
(7,403 registers), whose 4,902 um2 of logic and 25,434 um2 of macros need
a core of 58,338 um2 at 52%. On the row and site grid that is a core of
270.0 x 216.0 um in a die of 272.70 x 218.16 um (59,492 um2), with 1.35 um
and 1.08 um margins. From freeze on, an RTL change needs a reason from a
report, a review or a failing test. The pixel die's TSV field is a keep-out whose sides are sqrt(0.06) of
the die's (6% of the outline, same aspect ratio), centred left to right with
its centre one third of the die height above the south edge. It takes no
cells, macros or M1 to M5 wiring.

The floorplan follows the data flow. The four source-grid macros stand in a
2 x 2 group on the west side, mirrored so that their pins face the core, and
the estimate macros in a 2 x 2 group on the east side, both with a routing
channel between their columns. Binning and the row-sum macro sit in the
south-west corner beside the west pins. The lanes with the crossbar at
their centre sit above the keep-out, and the eight kernel banks stand around
them with their pins facing the crossbar. The correction pass sits in the
north-east between the north pins and the estimate macros.

========================== =========== ============================================
Pins                       Edge        Reason
========================== =========== ============================================
west_*                     west        demodulation front end abuts
north_*, ring_*            north       DMA across the fabric, ring neighbours
clk, rst_n                 north       near the centre, shortest tree trunk
east_*                     east        depth unwrapping
scan_*, test_mode          south       outside the keep-out's x range
========================== =========== ============================================

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. Power uses the M1/M2 rails and straps on M8 and M9,
joined by via stacks, and the macros' M4 supply stripes are reached from M8.
The block is fed through its M9 straps from the SoC's bumps, modelled for
IR analysis as VDD and VSS pads of 16 um on a 50 um pitch for each rail, with
no bump over the keep-out. Static drop must stay within 3% of the supply on
each rail at the specified macro powers.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the base threshold. SLVT is used only where timing needs it, on at
most 32% of the cells.

The 1.25 GHz grade
------------------

A faster sensor mode of the SoC runs 99 complex frames/s (33 depth frames/s
at three modulation frequencies, 10.1 ms a frame). The SoC gives the engine
about 9.2 ms of each frame for its 11.52 million cycles. At 868 ps the frame
limit of 11,525,000 cycles takes 10.00 ms, inside the 10.1 ms frame by 1% but
over the 9.2 ms, so this grade clocks the core at 1.25 GHz (800 ps), where the
limit takes 9.22 ms. It is built with ``LANES`` = 8, in the same outline,
keep-out and pins as the 1.152 GHz grade, so that the SoC can place either
grade in the same slot. It was first built as release 1.2 from the release
1.1 function (with ``SAT_COUNT``); release 1.8 builds it from the 1.4
function, with the spare cells of 1.3.

Period, frame time and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ============== ==============================
Target                           1.152 GHz      1.25 GHz grade
================================ ============== ==============================
Core period (SS 0.63 V 100 C)    868 ps         800 ps
Uncertainty setup / hold         26 / 8 ps      26 / 8 ps
Frame limit                      11,525,000     11,525,000 cycles (9.22 ms)
West inputs and ``west_ready``   304 ps (35%)   281 ps
North inputs and ``north_ready`` 434 ps (50%)   400 ps
East outputs and ``east_ready``  347 ps (40%)   320 ps
Other inputs and outputs         434 ps         400 ps
Ring ports (``ring_clk`` 10 ns)  4.0 ns         4.0 ns
Crossing and reset bound         868 ps         800 ps (one core period)
Scan shift                       10 ns          10 ns
Macro power for IR drop          6.0/1.5/1.0 mW 6.52/1.63/1.09 mW (x 1250/1152)
================================ ============== ==============================

Each external delay keeps its share of the 868 ps period, rounded up to the
next picosecond: west 304/868 of 800 ps is 280.2 ps, so 281 ps, and east
347/868 of 800 ps is 319.8 ps, so 320 ps. The SoC's neighbours must deliver
within these tighter budgets (front end 23 ps, DMA 34 ps and depth unwrapping
27 ps sooner than at 1.152 GHz), which the integration notes state. The core
reset keeps the 400 ps of other inputs inside the 800 ps bound, measured from
the mean clock arrival, so about 85 ps stay for the wire to the reset
synchronizer and its recovery time. The frame limit is unchanged in cycles.
The grade's constraints are their own files, one per mode, with the ports
arranged by clock and interface.

The gap on the 1.1 layout
~~~~~~~~~~~~~~~~~~~~~~~~~

Timing the routed 1.1 layout at 800 ps with the grade's constraints (run R19)
gives -44.0 ps of setup at SS over 243 endpoints and +13.9 ps of hold at FF:

===================================== ========= ======= ==========================================
Class (setup at SS)                   Worst ps  Failing Cause read on the worst path
===================================== ========= ======= ==========================================
Lane multiplier and accumulator       -44.0     191     full-adder chain; three hold cells (96 ps)
                                                        at the accumulator's D pin; launch and
                                                        capture clocks part at the root
Correction stage                      -40.4     32      logic depth of the step and estimate adds,
                                                        made for 868 ps
Blend                                 -31.3     20      weight arithmetic made for 868 ps
SRAM pins                             +3.9      0       write data into the estimate macros
Ports                                 +20.8     0       north_valid into the frame control
Crossbar (bank register to crossbar)  +146.0    0       8:1 select and the wire from the bank
Fetch, macro to bank read register    +423.8    0       the farthest bank, bank 6
Resets                                +21.7     0       rst_n into its synchronizer (800 ps bound)
Crossings                             +278.2    0       ring_rst_n into the link's synchronizer
===================================== ========= ======= ==========================================

Of the 474 setup endpoints within 30 ps of failing, 119 carry hold cells,
8.99 ns of them in all. The lane's worst path (lane 3, ``product_q[2]`` to
``acc_q[11]``) shows why. Its two clock gates hang on leaf buffers in the two
halves of the tree, so the clock paths part at the root buffer: the on-chip
variation of the whole 280 ps tree counts against the pair (5.9 ps of
reconvergence credit, where a shared leaf gives 27), and because one branch
runs through more buffers and the other through longer wires, its skew turns
over between the corners. The capture clock is 47 ps early at SS and 37 ps
late at FF. At FF the short path ``product_q[k]`` to ``acc_q[k]`` then needed
hold cells, and those sit at the D pin, on the long path too.

Closing the grade
~~~~~~~~~~~~~~~~~

Each change goes at a cause read in the class table:

- Synthesis runs at 800 ps with the settings of the 1.152 GHz design. The
  lanes, the correction stage and the blend are built for the period they
  run at; the synthesizer puts SLVT on the paths that need it, 8.5% of the
  synthesized cells and about 10% of the placed ones against the limit of
  32%. No module gets a threshold of its own.
- The two clock gates of each lane stand side by side at the middle of the
  registers they clock, and hang on one leaf net of the tree, so that the
  lane's product and accumulator clocks part only behind the gates. Even side
  by side, the tree builder put the gates of 4 of the 8 lanes on two leaf
  nets, and the grade's clock tree step joins them. Behind the gates the two
  subtrees still differ by one buffer level in some lanes, so the
  accumulator clock can stay up to about 30 ps later than the front clock,
  with the same sign at both corners.
- Hold repair, after the tree and on global routes, keeps 20 ps of setup
  slack on the paths it buffers, so its cells go on no path that is short of
  setup. The SRAM inputs still need their 50 ps of hold at every corner, and
  the strips beside the macro pins keep room for those cells.
- Placement, the macros and the kernel banks stay where the 1.152 GHz
  floorplan puts them. The fetch edges keep 68 ps or more at 800 ps, so no
  macro move pays, and the outline keeps its 52% starting utilization.
- The pins are put where the committed pin map has them, so the grade keeps
  the pin map of 1.0 and 1.1 by construction.

Hold after the speed repair is judged at FF on the extracted layout, as for
1.0, with the hold margin of 1.0 (25 ps on routed estimates). The fetch bound
stays four edges from every bank, because the RTL is the 1.1 RTL. At 800 ps
its tightest edge on the 1.1 layout is edge 1, the address into a bank macro
(+67.8 ps from the register file's request, +120.3 ps from the sequencer),
then edge 3 from the bank register to the crossbar (+146.0 ps, bank 7).
Edge 2, the macro's read into its own register, keeps over 400 ps at every
bank, because it does not depend on the bank's distance.

Power and IR drop scale with the clock: the sign-off configuration of the
grade takes the macro estimates times 1250/1152 and the bench's busy
workload at 800 ps. The 1.1 layout dropped 0.81% (VDD) and 0.85% (VSS) of
the 3% allowed.

Spare cells
-----------

Release 1.3 is the 1.25 GHz grade with spare cells in its base layers, so
that a late fix can be made in the metal layers alone. Its function,
outline, keep-out, pins, supply plan and targets are those of the grade. The
fix is not known yet, so we size the pool from the changes that a block of
this kind usually sees, and place it where they land. A change in metal only
adds no cell: the gates, flops, buffers and delay cells that it needs,
including those that hold and slew repair will want once it is wired, must
already stand near the logic that it joins.

Where changes land
~~~~~~~~~~~~~~~~~~

================================ ================================================
Area                             Typical late change
================================ ================================================
Register file and its decode     a new read-only or control field
Frame control and its counters   a condition added to a count or a state
Correction stage, blend          a changed rounding, saturation or select
Sequencer                        a changed bound or step of the walk
Lanes                            a changed enable or clear condition
Ring node (``ring_clk``)         a status bit or a handshake condition
Test ports                       a changed gating of ``test_mode`` or ``scan_en``
================================ ================================================

We size the pool against these example changes:

============================================ ===================================
Change                                       Spare cells it needs near the logic
============================================ ===================================
A new 16-bit read-only field, with its       16 AO22 on the read mux, 4 to 8
decode and read path                         two-input gates and 2 inverters for
                                             the decode, 1 strong buffer for the
                                             select
A condition added to the next state of 16    one AO21, OA21 or AO22 for each flop,
to 32 flops                                  2 to 4 gates for the condition, 1 or
                                             2 strong buffers to fan it out
A new sticky status bit                      1 flop, 1 AO21 to hold it, 1 AO22 on
                                             the read path, 1 inverter (the flop
                                             has only QN)
A changed enable or polarity                 1 inverter or 1 two-input gate
A new short path (a register into a          1 or 2 delay cells at the capturing
register, or a spare flop into a chain)      end
============================================ ===================================

A gate added on a D input lengthens that path, so most changes need no hold
repair. Delay cells serve the new short paths, which are few in a change.

Reach and island pitch
~~~~~~~~~~~~~~~~~~~~~~

A spare that stands d um from the logic that it joins adds up to 2d of wire,
out and back, and its own delay. At SS an x1 gate of the kit loads
5.1 ps/fF (NAND2x1, 20 ps input slew) and the router's layers average
0.173 fF/um, so each um driven by an x1 cell costs about 0.9 ps, and about
0.46 ps behind an x2 cell. At 30 um a spare costs 82 ps (NAND2x1), 88 ps
(AO21x1) or 92 ps (AO22x1), the wire's own RC over both legs included, and
38 to 48 ps at 10 um.

The share of setup ends at SS with that much room (every end counted once),
on the layout of release 1.3 (R24 layout G, the timing classes with
``NEAR_PS=1000``):

=================================== ===== ========== ======== ======== ========
Class                               Ends  Worst (ps) Below 92 92 ps    48 ps
=================================== ===== ========== ======== ======== ========
Correction stage                    3252  +8.6       181      94.4%    98.6%
Register file                       351   +17.0      13       96.3%    98.6%
Lane multiplier and accumulator     3021  +17.2      436      85.6%    91.9%
Blend                               2370  +18.6      67       97.2%    98.6%
SRAM pins                           2647  +32.4      100      96.2%    99.8%
Frame control                       1811  +32.9      54       97.0%    99.6%
Ports                               209   +43.0      51       75.6%    98.1%
Binning                             976   +45.6      10       99.0%    99.9%
Sequencer                           1045  +91.8      1        99.9%    100%
Ring node                           78    +109.3     0        100%     100%
Crossbar, crossings, fetch, other   1623  +150.8     0        100%     100%
=================================== ===== ========== ======== ======== ========

The last two columns give the share of ends with at least the cost of an
AO22 spare at 30 um (92 ps) and at 10 um (48 ps).

We set the reach to 30 um (Manhattan). A spare of any kind at full reach
then fits on at least 85% of the ends of every class but the ports (76%),
and the control logic, where most fixes land, keeps 96 to 100%. Nearer
spares serve the rest: at 10 um, 48 ps, which leaves 8% of the lane ends and
2% of the ports without room. A fix on those paths needs a spare beside the
lanes, a buffer of the island to drive the return wire, or new base layers.

Islands stand on a grid of 25 um tiles. Any point of a tile lies within
25 um of its centre, and the legalizer moves an island's cells by up to about
5 um, so a register in a tile with an island finds the island within reach.

Mix and count
~~~~~~~~~~~~~

========================= ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Island                    Flop NAND NOR  AO21 AO22 OA21 INV  BUF2 BUF4 HB1  HB2  Tie
========================= ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
Grid, cover               2    2    1    2    1    1    1    1    1    1    1    1
Cluster of a spread unit  2    2    1    6    4    2    2    1    1    1    1    2
Register file             4    4    4    4    16   1    2    1    1    1    1    4
Each lane                      1    1    2              1              1         1
Ring node                 4*   2    2    2              2    1         2         1
Ring cover                2*   1                        1                        1
Test ports                     2    2    1              2    1    1    1         1
========================= ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

Flops marked * are clocked by ``ring_clk``. The cells are ``SDFHx1`` in RVT,
as 85% of the block's registers are, and LVT ``NAND2x1``, ``NOR2x1``,
``AO21x1``, ``AO22x1``, ``OA21x2``, ``INVx1``, ``BUFx2``, ``BUFx4f``,
``HB1xp67`` and ``HB2xp67``, all of which synthesis and repair already use
here. A change of threshold is a change of the base layers, so the spares'
thresholds are fixed now.

The frame control, the correction stage, the blend and the sequencer spread
over up to 200 x 120 um, so one island at a unit's centroid would reach only
a fifth of its registers. They get one island for each 150 of their
registers instead, at the centres of clusters of those registers, with six
AO21, two OA21 and four AO22 each. With the grid's four complex gates a
tile, a condition on any register bus of 16 bits or more in the control,
correction, blend, sequencer and ring units finds one AO21, OA21 or AO22 of
its own within reach for each bit. On layout G, 128 of the 135 buses of 16
bits and more find one for every bit. The seven others are four lane
product and coefficient buses and three of the frame's source-slice buses,
which miss one to five cells (R24).

With the grade's placement this gives 39 grid islands, 39 unit islands, 6
cover and 3 ring cover islands: 1,516 cells of 49,043 placed (3.1%) and
173 um2, 2.5% of the standard-cell area, which raises the utilization from
55.3% to 55.7% with the island clock buffers (R24 G, R27). Blocks commonly
carry 1 to 3%. The count sits at the top of that range because we want a
32-bit change to find its gates in every control bus, but the area stays
low, since most spares are two-input and AO-type gates.

Flops, ties and names
~~~~~~~~~~~~~~~~~~~~~

The spare flops are joined to their clock's root net at the spare stage. The
clock tree stage takes them off before it builds the tree, so that the tree
builder sees the grade's sinks, and then hangs each on the leaf of the
ungated tree that clocks a register within 10 um of it. Leaves that feed
clock gates alone are passed by, because they come up to 155 ps early (R24
F). The flops of an island farther from every register (corner tiles,
channels) share a ``BUFx4`` of their own on the nearest leaf, beside its
register, because a long leaf wire would break the 60 ps clock slew limit
(R24 E). On the routed layout the 76 flops on leaves arrive within 3 ps of
their leaf's registers, and the 84 behind the 43 island buffers 34 to 55 ps
later at SS and 17 to 27 ps later at FF (R24 G; ``make r18-spare-clocks``
measures them on 1.8). A
change that uses a spare flop needs no change of the clock network, but one
behind a buffer captures and launches that much later.
The kit's scan flops have no reset pin, so a spare flop takes a
reset in logic, through a spare gate on its D input from the synchronized
reset. Their D, SI and SE inputs are tied low and they stand outside the scan
chains. A change that uses one can add it to a chain in metal, and the chain
order then changes with it.

Every spare input is tied low by a ``TIELOx1`` of its island, one for each 36
inputs at most. An input loads about 1 fF, so a tie drives up to about 34 fF
with its wire, against the cell's limit of 46 fF at SS. Every output is left
open. Every spare is named ``spare_<island>_<kind>_<index>``
(``spare_g05_04_nand2_1``, ``spare_frame3_ao21_5``), so that a later ECO
script finds them by query. Spares other than flops are fixed and marked
dont_touch, and so are their tie nets. The flops are fixed only, because the
tree builder stops on a register that may not be touched.

Placement
~~~~~~~~~

The spare stage runs on the placed design, after detailed placement and its
repair, and every island is found by query of that database:

- Grid islands: the core is cut into 25 um tiles from its lower left corner.
  A tile gets an island when at least a quarter of it is free row area, that
  is on a row and more than 8 um from every macro (the 2 um halo and the 6 um
  hold strip beside the macro pins). The island stands at the free point
  nearest the tile's centre.
- Unit islands stand at the unit's register nearest the centroid of its
  registers, or of each cluster of them. The test ports' island stands at the
  free point nearest the centroid of their pins.
- Cover islands: any register of ``clk`` that finds no island with every kind
  of the grid mix within 26 um (the 30 um reach less the legalizer's move)
  gets such an island at the free point nearest it, clear of the macros' 2 um
  halo. These are the registers in the channels between macros. Ring cover
  islands do the same for registers of ``ring_clk`` far from the ring node's
  spare flops.

The legalizer then puts each island's cells on the rows nearest its point
and moves the placed cells aside where they land (by 5.5 um at most in R24
layouts E to G), so the clock tree is built on the grade's placement. Our own
spare check reads
the routed layout against these rules, and checks that every register of
``clk`` finds a spare of every kind of the grid mix within 30 um.

What the pool cannot serve
~~~~~~~~~~~~~~~~~~~~~~~~~~

A new clock gate, a flop with an asynchronous reset, a synchronizer (which
would also need a crossing entry in the sign-off configuration), wide
arithmetic (there are no XOR or adder spares), a change of threshold or drive
strength, and more than a few complex gates of new logic in one tile all need
new base layers. A spare flop has an RVT clock-to-output of about 90 ps at
SS, so it cannot add a pipeline stage on the lanes, the correction stage or
the blend. A fix that uses a spare flop must repeat the scan check and hold
at FF in shift mode, since joining it to a chain adds a scan-input hold path.

Release 1.4 in metal
~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``CLEAR_COUNTS`` and the revision field (*Scatter-correction
engine: interface*, Clearing the counts) to release 1.3 in the metal layers
alone. The RTL change is a patch on the 1.1 sources, synthesized with the
grade's settings at 800 ps. ``scripts/metal_map.py`` simulates that netlist
and the routed 1.3 netlist on the same random register, port and macro values,
and finds the register inputs whose function differs: the 32 bits of
``DROP_COUNT`` and ``ERROR_COUNT``, bits 1 and 2 of the status that the ring
node captures from the register file, and bit 8 of the read data that it
captures. A change of a command decode shows in few random vectors (24 of
262,144 here), so the script adds as many vectors again near those 24, each a
copy of one with one bit in 16 flipped, and does all later work on both sets.
A first mapping that was right on the random vectors alone answered operation
0 with REFUSED whenever a ``SKIP`` would have been refused (MC-1 in the design
review).

Each differing input is mended at one pin within three gates of its
register, where a new signal makes the old gate compute the new function. The
script looks for that signal among the nets of the new netlist, or as an AND
or OR of the pin's own net with a net of the layout, and builds it from nets
that the layout already has, never from one behind the gate that it feeds.
The logic behind a signal is mapped onto the spare kinds by a small
exhaustive search, and each cell takes the free spare of its kind nearest the
pins that it feeds. A tap whose driver stands more than 10 um from the spare
that reads it goes through a spare buffer beside its driver, so that the
driver's own paths see one more input and a short wire. A signal with more
than four loads reaches them through a buffer beside each group of up to 40.

================================= ==============================================
Change                            Mapping
================================= ==============================================
counts cleared by operation 0     each count bit's last gate ANDs its next value
                                  with the inverted core reset; that pin takes
                                  NOT (reset OR clear) instead, built from the
                                  reset, the command decode and
                                  ``req_wdata[1:0]``
operation 0 answered OK           the two status bits of the ring node's
                                  capture, mended at one pin each
``ID`` bit 8 reads 1              one OA21 on the read-data capture of bit 8
================================= ==============================================

The edit list, the spares that it takes and their distances are in the
record of the change (runs, R28). The layout with the edits equals the new
netlist at every register input on both sets of vectors, and sign-off's
equivalence check and our own check of the routed netlist against the RTL
prove it. The edits add no cell and move none. The global route keeps the new
wires on M2 to M5, but the router reroutes a touched net whole and took M6
and M7 where it found them free, so the masks from V7 up are the ones that
stay. A router whose top layer is set to M5 routes anew every net with wire
above (5,510 nets in a first try), so that range is kept.

Releases 1.5 and 1.6
~~~~~~~~~~~~~~~~~~~~

The mends of the ring crossing's resets and of the frame control's commit
rules (Clocks, resets and modes; Frame flow) touch the link's reset, its
state machine and a new flop, and the commit decodes. Release 1.1 has no
spares, so an ECO there adds and moves cells, and on 1.4 the mapping of a
change onto spares took five trials for a smaller one (R28). Both grades are
therefore synthesized and laid out anew, which needs no mapping and leaves
one netlist from one synthesis per release: release 1.5 from the 1.1
function with the stages and settings of 1.0, and release 1.6 from the 1.4
function with those of 1.3, spare stage included. Floorplan, macros, pins,
grid and the derivations above hold unchanged for both.

Releases 1.7 and 1.8
~~~~~~~~~~~~~~~~~~~~

The second chain of the reset synchronizers (Clocks, resets and modes)
changes the reset net of almost every register and adds four flops, so an
ECO would reconnect most of the block's reset tree. Releases 1.7 and 1.8 are
therefore synthesized and laid out anew as 1.5 and 1.6 were: 1.7 from the
1.1 function with the stages and settings of 1.0, and 1.8 from the 1.4
function with those of 1.3, spare stage included. Floorplan, macros, pins,
grid and the derivations above hold unchanged for both.
