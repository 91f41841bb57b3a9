Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases was found later by reading the plan and the
requirements again. Each row gives the failing case, how serious it was, the
fix in the specification, and the test or run that covers it. Bench runs are
named by their ``+test=`` argument (see *Test plan*).

First review
------------

===== ======== ================================================ ================================================ ==============================
ID    Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==============================
DR-1  serious  The ring rule had no solution for s = 0, so the  r = 0 for s = 0 (Rings and kernels).            model test ``test_ring_rule``;
               source under a cell (4,800 terms a frame) had                                                     every walk run includes it
               no ring.
DR-2  serious  An address register in the kernel-bank wrapper   No address register in the wrapper; the macro's  RTL assertion of exactly four
               made the fetch five cycles against a bound of    own capture is edge 1.                           cycles, in every bench run
               four.
DR-3  serious  A 32-bit window write to a 256-bit macro with no Writes go through a staging register and the     ``window``
               mask overwrote the other seven slices, and a     last slice writes the word; the blend writes a
               blend write per pair overwrote eight cells.      word after five pairs.
DR-4  serious  A synchronous reset cannot pass a closed clock   Every clock gate opens while its domain is in    four-state reset simulation;
               gate, so gated control flops stayed unknown.     reset.                                           ``resets``
DR-5  serious  In bypass or with the engine disabled no         Discard and count frames without a free buffer;  ``frame_flow``
               estimate was freed, the west port stalled the    free an estimate at the end of its north frame
               sensor and later frames were mispaired.          in bypass too; enable and bypass act at frame
                                                                boundaries.
DR-6  serious  A core reset during a ring read returned zeros   The core side of the crossing is reset with the  ``resets``
               with a success status, and a reset acknowledge   ring and refuses requests during a core reset.
               repeated an access.
DR-7  serious  Software could release an estimate that the      ``SKIP`` is refused once the correction pass has ``skip``
               correction pass was reading.                     taken a transfer of that frame.
DR-8  serious  No short run reached the end of a frame.         ``WALK_START`` sets the first word of the walk;  ``frame_boundary``; full-frame run
                                                                a full frame runs outside the sign-off command.
DR-9  minor    With 4 lanes the west port stalled instead of    Covered by the discard rule of DR-5 and the      ``frame_flow``; model test of the
               serving 45 frames/s.                             LANES = 4 rule of R2-5.                          LANES = 4 rule
DR-10 minor    A registered ``west_ready`` took one transfer at Port handshakes are gated by the asynchronously   ``resets``
               the edge where reset took hold.                  asserted reset-synchronizer output.
DR-11 minor    Accumulator width was argued one bit short.      Text corrected: 40 bits needed, 44 built.        ``extremes``; model test
DR-12 minor    The row-sum macro has separate read and write    Its wrapper ties both to ``clk``.                clocks check of the routed
               clocks.                                                                                           layout
DR-13 minor    The frame cycle count was not a figure of the    Cycles per frame is a target of the project,     full-frame run
               sign-off command.                                measured by the full-frame run.
DR-14 minor    The upsampling window spans two words of a row   The previous word of each row is kept in a       ``correct_frame``
               seven times a row.                               register.
DR-15 minor    The plan placed zone-frame changes on even       Reason corrected; a pair never straddles a       model test
               columns.                                         frame change.                                    ``test_pair_frames``
===== ======== ================================================ ================================================ ==============================

Second review
-------------

===== ======== ================================================ ================================================ ==============================
ID    Severity Failing case                                     Fix                                              Covered by
===== ======== ================================================ ================================================ ==============================
R2-1  serious  Clearing ENABLE to load kernels stranded a       ENABLE only gates acceptance at ``west_sof``;    ``frame_flow``; model test
               binned frame, which then blocked the north port  every binned frame is computed.
               or was paired with a much later north frame.
R2-2  serious  Discarded first-pass frames had no place in the  Every first-pass frame takes a west sequence     ``frame_flow``, ``malformed``
               north order, so a restart paired every north     number; discarded and malformed frames pass
               frame with the next frame's estimate.            north unchanged and free nothing.
R2-3  serious  A core reset during a window access left the     The crossing answers ABORTED (effect unknown)    ``resets``
               crossing waiting for a completion that never     and ignores a late completion.
               came.
R2-4  serious  After a core reset in mid-frame the DMA's        ``NORTH_EN`` resets to 0 and gates               ``resets``
               remaining transfers were taken as the top of a   ``north_ready``; software sets it once the DMA
               new frame, misaligning the north side for good.  restarts at a frame's first pixel.
R2-5  serious  With 4 lanes, taking any frame that found a free With LANES = 4, the frame after each accepted    model test of the LANES = 4
               buffer accepted 0, 1, 3, 5, ..., not the every   one is discarded.                                rule; not simulated in RTL,
               other frame that the SoC returns.                                                                 since the bench builds
                                                                                                                 LANES = 8 only
===== ======== ================================================ ================================================ ==============================
