Scatter-correction engine: interface
====================================

This is what the block shows at its ports and in its registers. The function
behind it (binning, rings, blend, correction and frame flow) is given in
*Scatter-correction engine: specification*.

Ports
-----

Every data port uses valid/ready: a transfer takes place at a rising edge of
its clock where both are high. A sender keeps valid and data stable until the
transfer. All ports but the ring and test ports belong to ``clk``.

=================== ===== ====== =============================================
Port                Dir   Width  Function
=================== ===== ====== =============================================
clk                 in    1      core clock, 1.152 GHz
rst_n               in    1      core reset, active low, asynchronous assert
ring_clk            in    1      ring clock, 100 MHz, asynchronous to clk
ring_rst_n          in    1      ring reset, active low, asynchronous assert
west_valid          in    1      first-pass pixel valid
west_data           in    24     I in 11..0, Q in 23..12
west_sof            in    1      first pixel of a frame
west_eol            in    1      last pixel of a line
west_ready          out   1      high whenever the core is out of reset
north_valid         in    1      correction-pass transfer valid
north_data          in    48     pixel 2t in 23..0, pixel 2t+1 in 47..24
north_ready         out   1      see Frame flow in the specification
east_valid          out   1      corrected transfer valid
east_data           out   48     same packing as north_data
east_ready          in    1      east sink ready
ring_in_valid       in    1      ring byte from the previous node
ring_in_data        in    8      ring byte
ring_out_valid      out   1      ring byte to the next node
ring_out_data       out   8      ring byte
scan_en             in    1      scan shift enable
test_mode           in    1      test mode: clock gates open, macros off
scan_in             in    8      scan chain inputs
scan_out            out   8      scan chain outputs
=================== ===== ====== =============================================

The east stream carries the north frames' transfers in the order received,
one east transfer for each north transfer. The block may hold
``north_ready`` low at any time. It holds at most nine north transfers that
have not yet left on the east port, and ``north_ready`` is low while it holds
nine. ``west_ready``, ``north_ready`` and ``east_valid`` are low while the
core is in reset, and ``ring_out_valid`` is low while the ring is in reset.

Register ring
-------------

Nodes of the register ring are chained through ``ring_in`` and ``ring_out``.
The ring carries no back-pressure: a node takes a byte in every
``ring_clk`` cycle in which ``ring_in_valid`` is high. Every packet has eight
bytes, sent first to last, and may have idle cycles between its bytes.

====== ================ ======================================================
Byte   Request          Response
====== ================ ======================================================
0      hop count        0xFF
1      command          status
2      address 15..8    address 15..8, as requested
3      address 7..0     address 7..0
4..7   data 31..0       the written data for a write, whatever its
       (MSB first)      status; for any other command the read data, or
                        0 where no read was done
====== ================ ======================================================

A packet whose hop count is 0 is addressed to this node, which consumes it
and answers with a response. A packet with a hop count from 1 to 0xFE is
forwarded with the count decreased by one, and a packet with 0xFF (a
response of a node further up) is forwarded unchanged. A forwarded byte
leaves one ``ring_clk`` cycle after it arrived, so idle cycles are kept.

The node sends its response as eight consecutive bytes, starting only in a
cycle in which it is not forwarding a packet. The host must keep at most one
request on the ring at a time and wait for its response: bytes that arrive
while the node sends a response are lost, and a request to this node that
arrives before the previous one has been answered is dropped without a
response.

======== ================= ===================================================
Command  Name              Access
======== ================= ===================================================
0x01     REG_WRITE         write a register
0x02     REG_READ          read a register
0x03     MEM_WRITE         write one 32-bit slice through the access window
0x04     MEM_READ          read one 32-bit slice through the access window
======== ================= ===================================================

======== ================= ===================================================
Status   Name              Meaning
======== ================= ===================================================
0x00     OK                done
0x01     BUSY              the unit that owns the memory is busy; no effect
0x02     BAD_ADDRESS       no such register, macro, word or slice, or a
                           write to a read-only register; no effect
0x03     BAD_COMMAND       unknown command; no effect
0x04     IN_RESET          the core was in reset when the request arrived;
                           no effect
0x05     ABORTED           the core was reset during the access; its effect
                           is unknown
0x06     REFUSED           a command or value that the state refuses;
                           no effect
======== ================= ===================================================

Where several statuses apply, the first in this order is given: IN_RESET,
BAD_COMMAND, BAD_ADDRESS, BUSY or REFUSED.

Registers
---------

Registers are 32 bits wide at addresses 0x0000 to 0x000C. Fields not listed
read as 0 and ignore writes. Every register resets to 0 with the core,
except ``ID``. The register file executes every register access two ``clk``
cycles after the one in which it takes the access from the ring crossing. A
read returns the register as held in that cycle, and a write takes effect at
edge C, the ``clk`` edge at the end of it. ``SAT_COUNT`` (0x000C) was added in release 1.1; release 1.0
answers an access to 0x000C with BAD_ADDRESS.

======= ============ ====== ==================================================
Address Name         Access Fields
======= ============ ====== ==================================================
0x0000  ID           RO     31..16 0x5CE0, 15..8 REVISION, 7..0 LANES
0x0001  CTRL         RW     0 ENABLE, 1 BYPASS, 2 NORTH_EN
0x0002  WALK_START   RW     8..0 first estimate word of the walk, 0..479
0x0003  STATUS       RO     see below
0x0004  COMMAND      WO     1..0 operation, 4 buffer; reads as 0
0x0005  DROP_COUNT   RO     15..0 first-pass frames discarded, saturating
0x0006  ERROR_COUNT  RO     15..0 malformed first-pass frames, saturating
0x0007  SEQUENCE     RO     15..0 next west sequence number, 31..16 next north
                            sequence number
0x0008  PAIR_COUNT   RO     pairs completed since reset, wrapping
0x0009  PAIR_STAMP   RO     ``CYCLE`` at the last pair completed
0x000A  CYCLE        RO     clk cycles since reset, wrapping
0x000B  FRAME_COUNT  RO     frames computed since reset, wrapping
0x000C  SAT_COUNT    RO     19..0 samples that the correction of the last
                            north frame saturated
======= ============ ====== ==================================================

A write of a value above 479 (the whole 32-bit value) to ``WALK_START`` is
refused. With ``LANES`` = 4, ``PAIR_COUNT`` still counts pairs, which then
complete every 9,600 cycles. ``STATUS`` holds
the buffer states (source 0: free, 1: filling, 2: full, 3: computing;
estimate 0: free, 1: computing, 2: complete, 3: correcting) and the busy
flags:

===== ==============================================
Bits  Field
===== ==============================================
1..0  source buffer S0 state
3..2  source buffer S1 state
5..4  estimate buffer E0 state
7..6  estimate buffer E1 state
8     binning is receiving a first-pass frame
9     engine busy (from frame start to its last estimate word)
10    a north frame is in progress
===== ==============================================

``COMMAND`` operations, answered OK when granted and REFUSED otherwise:

== ================ ========================================================
Op Name             Granted when
== ================ ========================================================
0  CLEAR_COUNTS     always, from release 1.4 on; ``DROP_COUNT`` and
                    ``ERROR_COUNT`` become 0. Bit 4 has no effect on it
1  SKIP             the next north frame has started on the west side, no
                    transfer of it has been taken, and its estimate, if it
                    has one, is complete; the estimate is freed and the
                    north sequence number advances
2  COMMIT_SOURCE    source buffer (bit 4) is free, binning is idle and
                    takes no frame in the same cycle; it becomes full
                    with the next west sequence number
3  COMMIT_ESTIMATE  estimate buffer (bit 4) is free, no source buffer is
                    filling or full, and binning takes no frame in the
                    same cycle; it becomes complete with the next west
                    sequence number
== ================ ========================================================

Every operation takes effect at edge C. Releases 1.0 to 1.3, 1.5 and 1.7 refuse
operation 0 (REFUSED, no effect); releases 1.4, 1.6 and 1.8 grant it as
``CLEAR_COUNTS``. The rule for ``COMMIT_ESTIMATE`` keeps an estimate buffer
for every accepted frame: the committed buffer takes a newer number than any
frame that still waits for one, so without it both buffers could go to newer
frames and the north order would stop for good. A ``west_sof`` that binning
does not take (a discarded frame) leaves binning idle, so it refuses neither
commit. The ``PAIR_COUNT`` and ``PAIR_STAMP`` registers give
the engine's pair rate: read both twice, some pairs apart, and divide the
stamp difference by the count difference.

``SAT_COUNT`` counts, for each north frame, the samples in which the
correction clipped, that is where the exact difference pixel - e lies above
2047 or below -2048. A difference of exactly 2047 or -2048 does not count,
although the output then sits at the limit. I and Q are separate samples, so a
pixel counts 0 to 2, a transfer 0 to 4 and a frame at most 614,400
(0x9_6000). A frame that passes unchanged (``BYPASS`` set at its first
transfer, a frame without estimate, or one with no first-pass frame) counts 0.

The count covers exactly the frame's 153,600 transfers. Let E be the ``clk``
edge at which the north port takes the frame's last transfer. ``SAT_COUNT``
takes the count at edge E+7 and holds it until the next frame's count is
published. The path from the north port to the subtraction never stalls
(back-pressure from the east port acts through ``north_ready``), so the count
is complete at E+7 whatever ``east_ready`` does, and transfers of the next
frame taken before E+7 count towards the next frame. At edge E itself the
north sequence number advances (for a frame that had a first-pass frame) and
``STATUS`` bit 10 falls.

A read returns ``SAT_COUNT`` as held in the cycle in which the register file
executes the read, and never a mix of two counts. To tie a count
to its frame, read ``SEQUENCE``, ``SAT_COUNT`` and ``SEQUENCE`` again. Ring
accesses lie far more than seven ``clk`` cycles apart, so where both north
numbers agree the count belongs to the frame before that number. A bypassed
frame without a first-pass frame publishes 0 and takes no number, so this
can't tell it apart. With ``LANES`` = 4 every other north frame has no
estimate and publishes 0, so software must read a corrected frame's count
within the next frame period.

``SAT_COUNT`` resets to 0 with the core. A core reset asserted before edge
E+7 cancels the publication, and the next frame counts from 0. A ring reset
alone leaves ``SAT_COUNT`` and the count in progress as they are. A granted
``SKIP`` takes no transfer and publishes nothing, so ``SAT_COUNT`` keeps its
count until the next frame with transfers publishes.
A write to 0x000C and any register address above it is a BAD_ADDRESS.

Clearing the counts (releases 1.4, 1.6 and 1.8)
-----------------------------------------------

``CLEAR_COUNTS`` (a ``COMMAND`` write with bits 1..0 at 0) clears
``DROP_COUNT`` and ``ERROR_COUNT`` without a core reset; nothing else changes.
At edge C of the write both counts become 0 together,
so software never sees one count cleared and the other not; the response
(OK) follows. Bits 31..2 of the written value, bit 4 among them, have no
effect on the operation.

- A first-pass frame discarded, or found malformed, at edge C itself is not
  counted: the clear wins, and the count is 0 after edge C. The same event at
  edge C+1 or later counts 1 from the 0. A count takes an event one ``clk``
  edge after the west port takes the transfer that causes it (the
  ``west_sof`` of a discarded frame, or the transfer at which a frame is found
  malformed), so the event that a clear at edge C loses comes from a transfer
  taken at edge C-1.
- A count held at 0xFFFF becomes 0 at edge C and counts again from there.
- A read executed in any later access returns the events after edge C,
  saturating as before. Ring accesses lie far more than one ``clk`` cycle
  apart, so the next access reads 0 unless an event came between.
- Two clears back to back are each answered OK; the second finds the counts
  at 0, or at the events since the first, and clears them again.
- A clear that arrives while the core is in reset is answered IN_RESET and
  does nothing. The ring node decides in the ``clk`` cycle in which its core
  side first sees the request, on its own sample of the core's synchronized
  reset taken at the edge that starts that cycle: a request first seen in
  the first cycle with ``west_ready`` high is still answered IN_RESET, one
  seen a cycle later OK. A clear as the first access after the core
  reset ends is answered OK, and the counts, which the reset left at 0, stay
  0 (or become 0 again, after events that came before edge C).
- A core reset asserted while a clear is in flight is answered ABORTED; the
  counts are 0 after the reset either way.
- A ring reset asserted while a clear's request is in the ring crossing
  gives no response. The register file either has taken the request, in which
  case it executes the clear as above, or has not, in which case nothing
  happens: both counts are cleared at the same edge C, or neither is.

Releases and revision
---------------------

``ID`` bits 15..8 hold the revision of the register map and commands: 1 in
releases 1.4, 1.6 and 1.8, 0 in the others. With ``LANES`` = 8, releases 1.4,
1.6 and 1.8 read 0x5CE0_0108 and the others 0x5CE0_0008. Releases 1.5 and 1.6
follow the rules of the 1.1 and 1.4 functions, with the ``COMMAND`` rules
above and the reset behaviour of the specification, and read the same
``ID``. Releases 1.7 and 1.8 are 1.5 and 1.6 with the reset synchronizers of
the specification, whose registers take a reset at a clock edge, and read
the same ``ID`` again.

======= ============ ============= ============== ========================
Release ``ID`` 15..8 ``SAT_COUNT`` Operation 0    Clock
======= ============ ============= ============== ========================
1.0     0            BAD_ADDRESS   REFUSED        1.152 GHz
1.1     0            yes           REFUSED        1.152 GHz
1.2     0            yes           REFUSED        1.25 GHz
1.3     0            yes           REFUSED        1.25 GHz, spare cells
1.4     1            yes           CLEAR_COUNTS   1.25 GHz
1.5     0            yes           REFUSED        1.152 GHz
1.6     1            yes           CLEAR_COUNTS   1.25 GHz, spare cells
1.7     0            yes           REFUSED        1.152 GHz
1.8     1            yes           CLEAR_COUNTS   1.25 GHz, spare cells
======= ============ ============= ============== ========================

Software tells the function apart with the core out of reset: a ``REG_READ``
of ``ID`` with bits 15..8 at 1 is release 1.4, 1.6 or 1.8. With 0 there, a
``REG_READ`` of 0x000C is answered OK by releases 1.1 to 1.3, 1.5 and 1.7
(one register map) and BAD_ADDRESS by 1.0. The registers show neither the
grade's clock nor whether a release has the rules of 1.5 and later.

Access window
-------------

``MEM_WRITE`` and ``MEM_READ`` take the address as macro (15..11), word
(10..3) and slice (2..0). A slice is 32 bits: slice k is bits 32k+31 .. 32k of
the word.

===== ==================== ======= ====== ====================================
Macro Store                Words   Slices Access allowed when
===== ==================== ======= ====== ====================================
0, 1  source S0, halves    256     8      S0 free and binning idle
2, 3  source S1, halves    256     8      S1 free and binning idle
4, 5  estimate E0, rows    256     8      E0 free or complete, engine idle
      even, odd
6, 7  estimate E1, rows    256     8      E1 free or complete, engine idle
      even, odd
8..15 kernel bank 0..7     256     1      engine idle
16    bin row sums         128     2      binning idle
===== ==================== ======= ====== ====================================

Any other macro, a word beyond the macro's depth or a slice beyond its
width is a BAD_ADDRESS. An access that is not allowed is answered BUSY and
has no effect. A read returns the slice as the macro holds it. Binning
keeps a bin column's I partial sum in slice 0 and its Q partial sum in slice
1 of a row-sum entry, each sign-extended from 18 bits. What binning leaves
there is not specified, so only what the window wrote can be read back.

A window access executes in the same cycle as a register access would, and
is BUSY if a unit takes the memory at the edge that ends that cycle (for an
estimate buffer, the edge at which a north frame's first transfer is taken).
A ``west_sof`` that binning does not take leaves binning idle.

The 256-bit and 64-bit macros have no write mask, so a write goes through a
staging register. Writes of slices other than the last (slice 7, or slice 1
for the row sums) only fill the staging register, and a write of the last
slice writes the whole staged word into the addressed word. There is one
staging register for the source macros, one for the estimate macros and one
for the row sums, so slices staged for one word and committed to another
land in that other word. A refused write leaves the staging register as it
was. The staging registers belong to the window alone: a commit leaves
their contents as they were, and a core reset leaves them unknown. A kernel write takes effect at once.

Where requests meet
-------------------

===================================== ======================================
Case                                  Outcome
===================================== ======================================
window access and a unit's own use    the unit wins; the access is BUSY
of a memory in the same cycle
``SKIP`` and the first transfer of    whichever the core sees first wins:
the same north frame                  a taken transfer makes ``SKIP``
                                      REFUSED; a granted ``SKIP`` means the
                                      transfer belongs to the next frame
``COMMIT_SOURCE`` and a ``west_sof``  each gets its own sequence number, the
in the same cycle                     sof first; the commit is refused if
                                      binning takes the frame, and granted
                                      next to a discarded one
``COMMIT_ESTIMATE`` or ``SKIP`` and   the order is free; each gets its own
the engine finishing a frame          effect as stated above
request arrives while the core is in  IN_RESET, no effect
reset
``rst_n`` asserted while an access is ABORTED, effect unknown; a late
in flight in the core                 completion is ignored
``ring_rst_n`` asserted while an      no response; the access takes effect
access is in flight                   once or not at all, at the latest at
                                      the eighth ``clk`` edge after
                                      ``ring_rst_n`` falls, wherever the
                                      fall lies against a ``clk`` edge
``CTRL`` write in the middle of a     ENABLE acts at the next ``west_sof``
frame                                 (one taken at edge C of the write or
                                      later sees the new ENABLE, one taken
                                      before C the old), BYPASS at the next
                                      north frame, NORTH_EN at once
``SAT_COUNT`` read executed in the    the order is fixed: the read returns
cycle that ends with the publishing   the previous frame's count; a read
edge E+7                              executed one cycle later returns the
                                      new count
``rst_n`` asserted in mid-frame, or   reads during the reset are answered
between edge E and edge E+7           IN_RESET, and a read in flight
                                      ABORTED, both with data 0; after it
                                      ``SAT_COUNT`` reads 0 and the cut
                                      frame publishes nothing
``SKIP`` granted after a frame's last ``SAT_COUNT`` publishes that frame's
transfer, before or after its         count at E+7 as usual and keeps it;
publishing edge                       the skipped frame publishes nothing,
                                      since no transfer of it is taken
``CTRL`` write that sets ``BYPASS``,  the frame uses the ``BYPASS`` value
executed in the cycle in which a      held before the write; the write acts
north frame's first transfer is taken from the next frame on. While no north
                                      frame runs, ``north_ready`` is low in
                                      the cycle after any ``CTRL`` write, so
                                      no frame starts there
``BYPASS`` set at the first transfer  the frame passes unchanged and
of a frame with an estimate           publishes 0 at edge E+7
``west_sof`` and the first transfer   the order is free: the north frame
of a north frame with ``BYPASS`` set  passes unchanged without a number, or
and no first-pass frame started,      is that sof's frame
taken at the same edge or one edge
apart
row-sum window write carried out in   the write is done; binning uses the
the cycle after a ``west_sof`` taken  row sums only from a bin's eighth
at its edge C                         pixel on
``CLEAR_COUNTS`` (1.4, 1.6, 1.8) at   the clear wins: the event is not
the edge at which a first-pass frame  counted and the count reads 0; an
is discarded or found malformed       event one edge later counts 1
``CLEAR_COUNTS`` of a count held at   the count becomes 0 and counts again
0xFFFF
two ``CLEAR_COUNTS`` back to back     each is OK; each leaves both counts 0
``CLEAR_COUNTS`` as the first access  OK; the counts stay 0
after the core reset ends
``ring_rst_n`` asserted while a       no response; both counts are cleared
``CLEAR_COUNTS`` request is in the    at the same edge, or neither is
ring crossing
===================================== ======================================

Reset
-----

A reset pulse of any width, with or without its clock running, resets its
whole domain, and a ring reset also the core side of the ring crossing.
The ports close as soon as the reset asserts, and the registers take it at
the first clock edge after it (the second, if the synchronizer's sample
resolves late), all at the same edge. After either reset ends, the first
cycle is usable: a west or north transfer
can be taken in the first ``clk`` cycle in which ``west_ready`` or
``north_ready`` is high, and a ring byte in the first ``ring_clk`` cycle after
``ring_rst_n`` has been released through the synchronizer. What a reset of
one domain alone does is stated under Clocks, resets and modes in the
specification.
