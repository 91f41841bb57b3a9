Scatter-correction engine: testbench
====================================

The testbench ``tb/sce_tb.sv`` (top ``sce_tb``) drives every port of ``sce``
with its default ``LANES`` = 8 and checks what comes out against the
reference model. It is written from *Scatter-correction engine: specification*
and *Scatter-correction engine: interface*, not from the RTL. Each run is
chosen with ``+test=NAME``, and ``+period_ns`` sets the ``clk`` period
(0.868 ns in every run); ``ring_clk`` runs at 10 ns. A run ends with
``BENCH PASS``, or stops at the first mismatch with a ``BENCH FAIL`` line that
names the run, the place (frame, transfer, word, slice or checkpoint), the
expected and the received value.

How it works
------------

Three pieces run side by side:

* The stream process, on every ``clk`` edge, sends west pixels and north
  transfers, takes east transfers and compares each one with the word its
  north transfer must give. A north frame is corrected against a table from
  the model, passes unchanged, or is only counted where the estimate behind it
  was never written.
* The ring host sends eight-byte request packets on ``ring_clk``, collects the
  response and checks its framing (0xFF, the address echo, eight consecutive
  bytes, the written data echoed or 0 for a read not done). All accesses go
  through one process, so the simulator builds that code once.
* The run itself, a task in ``tb/sce_tb_tests.svh``, sets registers, loads
  memories through the access window and waits on the streams and on
  ``STATUS``.

West and north pixels come from integer formulas that ``tests/gen_cases.py``
computes as well, so only results are kept in ``tests/cases/``. Memories are
loaded through the window; a run never relies on a word it did not write,
because gate-level simulation starts them at random. A ring access costs
about 230 ``clk`` cycles, so the bench sends only the slices of a word that
differ from what the staging register already holds, and the generator makes
consecutive words differ in a few slices. A kernel load writes only the
coefficients that the checked pairs read. Frame-flow checkpoints
compare ``STATUS``, ``SEQUENCE``, ``DROP_COUNT`` and ``ERROR_COUNT`` with the
model's ``FrameFlow`` driven through the same steps. Where both buffers of a
kind are free, S0 and E0 must be taken first.

Some checks hold in every run. ``west_ready``, ``north_ready`` and
``east_valid`` must be low at every ``clk`` edge while ``rst_n`` is low, and
``ring_out_valid`` at every ``ring_clk`` edge while ``ring_rst_n`` is low.
``west_ready`` must be high from the third ``clk`` edge after ``rst_n`` is
released, which is when the two-flop reset synchronizer lets the core out of
reset. Every east transfer must answer a north transfer, in order. Each run
has a watchdog in simulated time.

Runs
----

Walks start near the end of the frame, so that the engine finishes after a few
pairs and its estimate words can be read back through the window:
``WALK_START`` = 479 walks the last five pairs and 478 the last ten. In cell row
59 the lower zones have no weight (vu = 256), so lanes 0, 1, 4 and 5 reach no
output there. A second walk in ``engine_walk`` starts at word 303, the last word
of cell row 37, and runs into row 38. Word 303 gives the lower right zone the
whole weight, word 304 nearly all of it to the lower left, and word 305 weighs all
four zones. A core reset stops that walk after three words. The reset keeps the
memories, so the three words are read back, and words not yet written are never
compared.

The grid of that walk is binned from a west pattern numbered 100 or more, whose
I and Q stay in 0..2047, so its samples have a mean near 1,000. A low
coefficient bit stuck in one lane then moves the cells by a few units, where a
grid with a mean near 0 would cancel it out. The zones that the three words
weigh get coefficients in -2048..2048, which keeps those cells clear of
saturation.

.. list-table::
   :header-rows: 1
   :widths: 14 34 42 10

   * - Run
     - Drives
     - Checks
     - Review
   * - engine_walk
     - A window-loaded grid of -2048 samples with coefficients of -32768, ``COMMIT_SOURCE``, a walk of the last five pairs. Meanwhile a frame, cut in bin row 1 by an early ``west_sof``, and the frame it starts are binned into S1, and the kernels of the second walk go in; that frame is walked from word 303 and stopped by a core reset.
     - Source words 0, 255, 256 and 479 read back; estimate word 479, where every cell saturates; word 478 untouched; SEQUENCE after the commit, 4,800 cycles a pair, PAIR_COUNT, FRAME_COUNT and buffer states during and after the first walk. The S1 grid read back; estimate words 303 to 305, so every lane with a large weight and a walk across a cell row; the frame still running after word 303, which ends a cell row; buffer states during the second walk.
     - DR-1, DR-3, DR-11
   * - window
     - Three words of each of the 17 macros, every slice; accesses while binning, the engine and the correction pass own the memories.
     - Readback; staging across words and macros; three separate staging registers; BUSY with no effect and staged slices kept; BAD_ADDRESS; STATUS and SEQUENCE while the first frame after reset is binned into S0.
     - DR-3
   * - resets
     - Core reset with binning, engine and correction busy; ring resets in a request, in the crossing, in a response and while forwarding; core reset swept across a read, a register write and a ``COMMAND`` write.
     - Ports closed in reset; forwarding and IN_RESET during a core reset; registers, counters and frame flow after it; the first west transfer and ring byte after each reset; the core working through ring resets; IN_RESET, ABORTED and OK with the right data and no effect left after the reset.
     - DR-4, DR-6, DR-10
   * - malformed
     - A discarded frame cut short by the next ``west_sof`` with ENABLE set during it; missing eol, extra eol, early ``west_sof``.
     - DROP_COUNT, ERROR_COUNT and SEQUENCE; the north frame of a malformed frame passes unchanged, SKIP passes the others, the next north frame waits.
     - 
   * - frame_flow
     - A bypass frame with nothing pending; BYPASS and ENABLE changed mid-frame; a frame while both source buffers are taken.
     - East stream; pairing of north frames with estimates A and B; a frame kept when ENABLE clears during it; DROP_COUNT; west_ready.
     - DR-5, DR-9
   * - skip
     - A whole-frame estimate in E1 and estimate A in E0, both committed; SKIP before and during a correction pass and while a frame is computed; the north frame after the SKIP corrected in full, with random gaps and east back-pressure; SKIP swept across the first transfer of its frame; ``COMMIT_ESTIMATE`` swept across the ``west_sof`` of a discarded one-pixel frame, then raced in the same clk cycle after 16 such frames.
     - SKIP answers; all 153,600 east words of the north frame after the SKIP, so every word boundary of every pixel row, and buffer states before, during and after it; where SKIP and the first transfer meet, the east words follow the estimate that the answer implies. The commit and the frame take a sequence number each, also when they meet in one cycle and the numbers pass 16.
     - DR-3, DR-7, DR-14
   * - frame_boundary
     - Two window-loaded frames back to back, each walked from word 478; a north frame while the second is computed.
     - End of frame A, buffer swap and start of frame B within 5,000 cycles; east words of pixel rows 468 to 479 against estimate A (cell row 58 and row 59 up to the walk start are loaded through the window beforehand); estimate words of both frames, those of frame B while the north frame runs; FRAME_COUNT and PAIR_COUNT.
     - DR-8
   * - workload
     - A binned full-range frame walked from word 243 with full-range coefficients, while the next frame is binned and north frame 0 is corrected; a core reset ends it. The first twenty bins of the binned frame sum to the s18 limits.
     - ``FIGURE pair_cycles``, exactly 4,800, over eight pairs with all three units busy; buffer states before and during those pairs; east words of pixel rows 0 to 11; estimate words 243 and 244; the binned grid read back after the reset, one word of every bin row with two slices each, so every word column and slice, and the two words of the extreme bins.
     - DR-3, DR-11, DR-13
   * - ring
     - Every register; hop counts 1 to 0xFE and 0xFF with idle gaps; unknown commands; a request followed by a forwarded packet; ``COMMAND`` operations.
     - Reset values, read-write and read-only behaviour, CYCLE rate, BAD_ADDRESS, BAD_COMMAND, one-cycle forwarding, a response held back until a forwarded packet has passed, ID.
     - 

DR-1 is covered by every walk, since each pair includes the sources under
its own cells. DR-2 rests on the RTL's own assertion of the four-cycle fetch,
which runs in every run that starts the engine. DR-12 and DR-15 are covered outside the
testbench.

The ``COMMIT_ESTIMATE`` race in ``skip`` is bisected on which of the two took
number 0, as seen from a SKIP. The two clocks return to the same phase every
least common multiple of their periods (2.17 us at 0.868 ns and 10 ns), and
each race starts at such a point, so the same offset always meets the same
edges. The last two offsets of the bisection lie less than a clk period apart.
One of them puts the commit and the ``west_sof`` into the same cycle, and both
are repeated after 16 discarded frames, where the next sequence number carries
into bit 4.

The workload run keeps binning, engine and correction pass busy at once, and
the sign-off power and IR checks take their activity from it. E0 is committed
first, so that north frame 0 is corrected with it (words 0 to 7 of each macro
are loaded). West frame 1 is then binned into S0 without gaps, and its grid
spans -2048 to 2047. While it is binned, E0 and the 232 kernel words that walk
words 243 and 244 read go in through the access window, so the loading adds no
simulated time.
The coefficients are drawn at random over the whole 16-bit range and fill
all eight banks. Frame 2 follows at once into S1, the engine walks S0 from word
243 into E1, and north frame 0 starts. The cells of words 243 and 244 (cell row
30, columns 30 to 49) weigh all four zones, so every lane reaches an output,
and 9 of their 40 values saturate. Once the first pair is done and ``STATUS``
shows all three units busy, the run measures eight pairs. It prints the start
and end of that window as ``FIGURE busy_from_ns`` and ``FIGURE busy_to_ns``,
and the power check averages over them. Two pairs later a core reset stops
everything. The reset frees S0 and keeps the memories, so words 243 and 244 of
E1 and the grid of frame 1 are read back. The run takes about 402,000 cycles,
most of them for binning frame 1.

The full-frame run (``+test=full_frame``) is not a sign-off run. It loads
the walk source grid and every coefficient, computes one whole frame from
``WALK_START`` = 0, compares all 480 estimate words and prints
``FIGURE frame_cycles N`` (at most 11,525,000). The figure runs from a
``CYCLE`` read before the ``COMMIT_SOURCE`` to a ``CYCLE`` read after
``STATUS`` shows the engine idle, so it overstates the frame by up to three
ring accesses (about 700 cycles).

Running
-------

``tests/run_bench.sh`` builds the testbench in Verilator under
``build/bench/`` and runs the nine sign-off runs, or the runs named on its
command line, and prints each run's verdict, wall time and cycle count::

    tests/run_bench.sh
    tests/run_bench.sh full_frame

Sign-off adds up the times of the runs, which must stay under 40 s. The time
follows the simulated cycles, so the runs are kept short in four ways:

* A ring access takes 20 ``ring_clk`` cycles. The host queues the next request
  at the edge that brings the last byte of a response, and request bytes
  change 1 ns after the edge, so the request crosses at the next edge.
* Window loads go in while a unit works, wherever the interface allows it:
  kernels while a frame is binned, and an estimate buffer that is free or
  complete while the engine is idle, as in ``workload``, ``engine_walk``,
  ``frame_flow`` and ``skip``. A buffer that no checked transfer reads is not
  loaded (E0 in ``frame_flow``, which passes in bypass), and ``frame_boundary``
  reads the estimate of frame B back while its north frame runs.
* Whole frames serve more than one check. The binned frame of ``workload`` is
  read back after its final reset, the saturating walk keeps S0 busy while
  ``engine_walk`` bins its S1 frame, and the north frame that follows the first
  SKIP in ``skip`` is corrected in full. These took three runs of their own
  before (``bin_frame``, ``extremes`` and ``correct_frame``).
* The reset sweep in ``resets`` sends its request at once, and waits up to
  190 ns before it only where the reset comes ahead of the request.

.. list-table::
   :header-rows: 1
   :widths: 20 20

   * - Run
     - ``clk`` cycles
   * - engine_walk
     - 649,800
   * - window
     - 191,100
   * - resets
     - 142,800
   * - malformed
     - 170,700
   * - frame_flow
     - 320,000
   * - skip
     - 418,900
   * - frame_boundary
     - 641,200
   * - workload
     - 401,800
   * - ring
     - 88,200

The nine runs simulate 3.02 million ``clk`` cycles, where the twelve runs
before simulated 4.10 million. Sign-off measured 19 to 24 s for them, against
33 to 37 s for the twelve in the same conditions, and 25.3 s within the
whole sign-off run of R14, where other checks ran beside them. The full-frame run simulates
13 million cycles and takes a few minutes.

After a change to the model or to a stimulus formula, the case files are made
again with ``python3 tests/gen_cases.py``.

Release 1.1: saturation count
-----------------------------

The bench of release 1.1 stands as a patch (``eco/bench.patch``) that make
applies to a copy of ``tb/`` under ``build/eco/src``, because the 1.0 bench
must stay as it was. It adds one run, ``sat_count``, and checks of
``SAT_COUNT`` in five others. Every count is compared with the model
(``saturation_count`` and the frame flow of release 1.1), and every one that
``sat_count`` reads is read as ``SEQUENCE``, ``SAT_COUNT``, ``SEQUENCE``.

Reads and transfers are placed at exact ``clk`` edges without looking into the
design. Once a run, the bench times an access from a ``ring_clk`` edge to its
execution with a read of ``CYCLE`` (107 edges here), then holds the frame's
last north transfer and releases it so that the read executes at the edge
wanted, and checks that the transfer was taken there. Reads of ``SEQUENCE`` at
E (old) and E+1 (new) confirm the timing that this rests on.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Run
     - What it checks of the count
     - Review rows
   * - ``sat_count``
     - E0 holds an estimate of I = 1, Q = -1 in every cell. A frame that clips
       everywhere is cut by a core reset (IN_RESET during it, 0 after, the next
       frame exact). Frame 0 has 0 to 4 clipping samples a transfer in I and Q,
       a ``BYPASS`` write in the cycle that takes its first transfer (still
       corrected), a ring reset mid-frame, and ``east_ready`` low from 3 cycles
       before its last transfer for 1,000 cycles; a read at E+8 gets 425,344.
       Frame 1 is bypassed with an estimate (0), a write to 0x000C and a ring
       reset leave the count, and a read at E+7 returns the old one. Frame 2
       follows back to back, clips everywhere (614,400, so all 20 bits) and
       has a ``SKIP`` at E+3. Frame 4 sits at the limits without clipping (0).
       Frame 5 has a one-cycle core reset between E and E+7, which cancels the
       publication, and the read it cuts is ABORTED with data 0.
     - SC-1 to SC-8, SC-10, SC-12 to SC-14
   * - ``skip``
     - The whole-frame correction counts 111,231, clipped on both sides in I
       and Q; a read at E+6 returns 0; a read cut by a core reset is ABORTED
       with data 0 and the count is 0 afterwards.
     - SC-1, SC-5, SC-7
   * - ``malformed``
     - A frame without estimate counts 0; ``SEQUENCE`` is still old at E.
     - SC-4
   * - ``frame_flow``
     - A bypassed frame with no first-pass frame and a bypassed frame with an
       estimate both count 0.
     - SC-3
   * - ``resets``
     - A read during a core reset is answered IN_RESET, and the count is 0
       after a reset in mid-frame.
     - SC-7
   * - ``ring``
     - 0 after reset, read-only, 0x000D, 0x010C and 0xFF0C BAD_ADDRESS, and
       0x000C as a window address reads slice 4 of word 1.
     - SC-11, SC-12

The ten runs take 26.5 s together in sign-off's bench check
(``build/signoff/eco_bench_dev``), ``sat_count`` 6.7 s of it. All ten also
pass in the four-state simulator at seeds 1, 2, 3 and 7.

Sign-off's mutation draw on the release 1.1 RTL (``build/signoff/eco_function``)
caught 28 of 30 and 19 of 20 control mutants and left the three survivors of
1.0 (below), but put no mutant into the count's lines. ``tests/count_mutants.sh``
aims at them: twelve hand-made mutants of the count and its register, each
run through ``sat_count``, ``skip``, ``malformed``, ``frame_flow``, ``resets``
and ``ring`` after the unchanged copy has passed them. All twelve were
caught:

=== ============================================ ================================
No. Mutant                                       Caught by
=== ============================================ ================================
1   a difference of 2047 counts                  ``sat_count``, ``skip``
2   a difference of -2048 counts                 ``sat_count``, ``skip``
3   bypassed frames count                        ``sat_count``
4   held data counts between transfers           ``sat_count``, ``skip``
5   publication a cycle early                    ``sat_count``
6   the last transfer left out                   ``sat_count``
7   the next frame starts from the last sum      ``sat_count``
8   the odd pixel's Q never counts               ``sat_count``, ``skip``
9   the count survives a core reset              ``skip``
10  bit 0 reads 0                                ``skip``
11  bits 31..20 read 1                           all six
12  unchanged frames do not publish              ``sat_count``
=== ============================================ ================================

``tests/count_mutants.sh --bad`` runs a mutant that changes only a comment;
it survives, and the probe fails, as it must.

Known gaps of these checks:

* Of the six runs only ``sat_count`` caught a count in bypassed frames
  (mutant 3), and its bypassed frame reads E1 with whatever it holds, so the
  count that such a fault would give there is not known in advance.
* A frame without estimate always follows a count of 0, so a design that did
  not publish for such a frame would not be seen.
* The exact limits at I high and Q low come only from the random frame of
  ``skip``.
* ``LANES`` = 4, where every other frame publishes 0 (SC-9), is not run.
* A ``BYPASS`` write one cycle before a first transfer can't be made: while
  no north frame runs, ``north_ready`` is low in the cycle after any
  ``CTRL`` write, as in release 1.0. The same cycle and two cycles before are
  run.

Release 1.4: clear command and revision
---------------------------------------

The bench of release 1.4 is a second patch (``eco/metal_bench.patch``) on the
1.1 copy, applied after the RTL change under ``build/metal/src``. It was
written from the interface specification (Clearing the counts, Releases and
revision) by someone who did not write the RTL change. It adds one run,
``clear_counts``, and the ``ring`` run now expects OK for operation 0
(``+revision=0`` restores the answers of 1.0 to 1.3). The other nine runs of
1.1 are unchanged. The model grants ``CLEAR_COUNTS`` and reads the revision
for release ``'1.4'`` (``tests/test_model_clear.py``, 12 tests).

The clear's edge C is internal, so the run measures the latency from a
request's last ring byte to its execution twice, once by a read of
``CYCLE`` and once by a ``CTRL`` write, after which ``north_ready`` is low
for one cycle, and fails unless both agree (115 edges here). It then
measures, with reads placed at known edges, the delay from a west transfer
to its count, and fails unless it is one edge for discarded and for
malformed frames. Every event below is placed from those two figures, at
the ports alone, so the run also passes on the gate-level netlists.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - What the run checks
     - Review rows
   * - ``ID``
     - 0x5CE0_0108 at the start and the end
     - requirements
   * - clear with both counts above 0
     - OK, both read 0 after; ``CTRL``, ``WALK_START``, ``STATUS``,
       ``SEQUENCE`` unchanged; the other operations leave the counts
     - MC-10
   * - bit 4 and the bits above
     - clears with 0x10 and 0xFFFF_FFEC
     - MC-10
   * - event at edge C
     - a discarded frame, a malformed one and one that is both: not counted;
       the same one edge later: counted 1
     - MC-7
   * - counts at 0xFFFF
     - 65,540 one-pixel frames a count, then a clear and an event at C+1:
       1 and 1
     -
   * - two clears back to back
     - both OK, with a discarded frame between them; counts 0
     -
   * - core reset
     - a clear during the reset is IN_RESET; a clear after two discarded
       frames as the first access after the reset clears them; seven clears
       stepped across the reset's end, each answered OK or IN_RESET as the
       edge at which ``west_ready`` rises says
     - MC-8
   * - ring reset during the crossing
     - swept at quarter-cycle steps with both counts above 0 and different:
       no response, and both counts cleared or neither; both outcomes seen
     - MC-9
   * - core reset during a clear
     - ABORTED, counts 0 after
     -

The run takes 180,498 ``clk`` cycles, about 3 s in the bench script.
``tests/clear_mutants.sh`` runs sixteen hand-made mutants of the change
through ``clear_counts``, ``ring`` and ``resets``, after the unchanged copy
has passed them. All sixteen were caught:

=== ============================================ ================================
No. Mutant                                       Caught by
=== ============================================ ================================
1   the clear leaves ``ERROR_COUNT``             ``clear_counts``
2   the clear leaves ``DROP_COUNT``              ``clear_counts``
3   a frame discarded at edge C counts           ``clear_counts``
4   a frame found malformed at edge C counts     ``clear_counts``
5   operation 0 still refused, as in 1.1         ``clear_counts``, ``ring``
6   operation 0 clears but is answered REFUSED   ``clear_counts``, ``ring``
7   operation 0 granted but clears nothing       ``clear_counts``
8   revision 2                                   all three
9   revision 0                                   all three
10  the clear only with bit 4 low                ``clear_counts``
11  the clear only with bit 4 high               ``clear_counts``
12  ``SKIP`` clears the counts too               ``clear_counts``
13  ``COMMIT_SOURCE`` clears the counts too      ``clear_counts``
14  ``COMMIT_ESTIMATE`` clears the counts too    ``clear_counts``
15  the clear one edge late                      ``clear_counts``
16  ``ERROR_COUNT`` cleared one edge after       ``clear_counts``
    ``DROP_COUNT``
=== ============================================ ================================

``tests/clear_mutants.sh --bad`` runs a mutant that changes only a comment;
it survives, and the probe fails, as it must. The run on the release 1.1 RTL
fails at its first check of ``ID``, and with ``+revision=0`` at the first
clear (REFUSED).

Known gaps: a malformed frame can't come between the end of a core reset and
a first clear, since the reset clears ENABLE and setting it takes an access;
``SAT_COUNT``, ``PAIR_COUNT`` and ``FRAME_COUNT`` are 0 throughout the run,
so that a clear leaves them is seen only at 0; and the 65,540-frame bursts
run the west number past the north one by more than 65,536, which the
specification rules out in use but which does not touch the counts.

Frame and reset rules
---------------------

The run ``rules`` is a third patch on the 1.1 copy (``eco/rules_bench.patch``),
applied after ``eco/bench.patch``, so the 1.4 copy carries it too. It was
written from the interface and the specification by someone who did not write
the mends, and it runs in the benches of releases 1.5 and later. Its five
cases run in turn, and ``+case=NAME`` runs one alone. Edge C is measured at the
start of the run with a read of ``CYCLE`` (four ``clk`` edges after the first
edge that follows a request's last byte), and each trial places its event at
a planned edge from C and checks that it was taken there.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Drives
     - Checks
   * - ring_reset_pulse
     - ``ring_rst_n`` pulses of 0.8, 1.6, 2.4, 3.2 and 4.0 ns, none across a
       rising ``ring_clk`` edge, at every edge from 10 before to 25 after a
       request's last byte, cutting a ``SKIP`` with two discarded frames
       waiting, and a write of word 3 of kernel bank 0.
     - No response to the cut access; the next access, 40 cycles later, is
       answered; ``SEQUENCE`` shows the ``SKIP`` once or not at all, and the
       word reads old or new; both outcomes are seen across the sweep.
   * - commit_estimate_order
     - ``COMMIT_ESTIMATE`` with both sources free; after a core reset, a frame
       binned into S0 with both estimate commits sent while it fills, and a
       north frame offered after it.
     - The first commit is OK; the two during the frame are REFUSED, with
       ``STATUS`` and ``SEQUENCE`` unchanged; the engine takes the frame, and
       north frame 0 is taken within 40,000 cycles of the last pixel.
   * - commit_source_sof
     - A discarded ``west_sof`` at every edge from C-10 to C+6 against a
       ``COMMIT_SOURCE`` of S0, and against window writes of a source macro
       and of the row sums.
     - Every answer OK; S0 full; ``SEQUENCE`` advanced by two, one number
       for the sof and one for the commit; the written words read back.
   * - rowsum_window_sof
     - A row-sum write of slice 1 at C, against a discarded ``west_sof``
       from C+6 down to C-10, and an accepted one at C, C+1 and C+2.
     - No assertion fails; both slices read back.
   * - ring_reset_split
     - ``ring_rst_n`` falling 20 ps before a ``clk`` edge and held for 30 ns,
       at every edge from 4 before a ``SKIP``'s last byte until its response
       has been leaving for a ``ring_clk`` cycle (C-8 to C+66 at 868 ps), each
       after a fresh start and two discarded one-pixel frames.
     - ``SEQUENCE`` reads 0x0000_0002 or 0x0001_0002 after each trial, and
       both are seen across the sweep.

In a two-state simulation every register takes a reset at an edge alike, so
``ring_reset_split`` passes on any RTL by itself. ``tests/ring_reset_split.sh``
runs it on a split model of both copies (``tests/split_model.py``), in which
the link's reset reaches ``u_request_sync`` and ``core_in_reset`` 40 ps after
it reaches ``link_state``. The model of the mended copies passes, since the
link's reset then changes only just after a ``clk`` edge. The model of the
copies with ``tests/split_faults.patch`` (the resets of releases 1.5 and 1.6)
stops at the register file's assertion ``one_access_at_a_time``, and built
without assertions it fails on ``SEQUENCE`` 0x0002_0002. The faults without
the model pass. The other four cases fail on the RTL before the mends of
releases 1.5 and 1.6 (``tests/rules_before_after.sh``).

Release 1.2: the 1.25 GHz grade
-------------------------------

The grade has the RTL and the bench of release 1.1, the same patched files
under ``build/eco/src`` and the same ten runs. Its design file
(``fast/design.json``) differs only in the core period, 0.8 ns, which the
bench takes as ``+period_ns``. Nothing of the bench looks at the period
except the placing of reads at ``clk`` edges, which ``sat_count`` measures
anew in each run. In the grade's sign-off (R21) the ten runs passed against
the model, coverage was 99.6% of lines and 99.0% of branches, the mutation
draw caught 28 of 30 and 19 of 20 control mutants (the three survivors of
1.0), and the gate-level runs of the routed netlist passed. The full-frame
run at 0.8 ns took 11,520,950 cycles (the grade's own checks). The bench
and its case files are locked, so no run was added for the grade.

Four-lane build
---------------

``make bench-lanes4`` simulates the testbench with the define ``SCE_TB_LANES`` = 4
in the four-state simulator (``tools/``), running the two runs of
``tb/sce_tb_lanes.svh``. The define sets ``LANES`` = 4 on the ``sce`` instance
and makes the bench expect 9,600 cycles a pair and ``ID`` = 0x5CE0_0004. The
sign-off build leaves it undefined, so these runs are not part of sign-off.
The two runs simulate 1.3 million ``clk`` cycles in a few seconds. The target
fails unless each log ends in ``BENCH PASS``, and the logs are kept in
``build/lanes4_bench/``. It is part of ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Run
     - Drives
     - Checks
   * - lanes_walk
     - A window-loaded grid with samples in 0..2047 and coefficients of
       -2048..2048, so that no compared cell saturates. A walk of the last
       five pairs into E0, then the same grid from word 162 into E1, stopped
       by a core reset after word 164.
     - ``ID``; 9,600 cycles a pair from ``PAIR_COUNT`` and ``PAIR_STAMP`` in both
       walks; ``PAIR_COUNT``, ``FRAME_COUNT`` and ``STATUS`` after the first walk;
       estimate words 479 and 162 to 164 (cell row 20, where every zone has
       weight and the zone frame changes at column 30); words 478, 161 and 165
       untouched.
   * - lanes_flow
     - Fourteen west frames, two of them whole and the others a few thousand
       pixels long or cut short. A ``COMMIT_SOURCE`` after a discarded frame, one
       frame with ENABLE clear, a missing eol, an extra eol in a discarded frame
       and a core reset in an accepted frame.
     - ``STATUS``, ``SEQUENCE``, ``DROP_COUNT`` and ``ERROR_COUNT`` at 16
       checkpoints of the model's ``FrameFlow`` with 4 lanes. Every frame after
       an accepted one is discarded, also with a free source buffer and after a
       malformed frame; a commit does not count as a frame; after a frame not
       accepted because of ENABLE or after a core reset the next one is accepted.
       ``FRAME_COUNT`` and ``PAIR_COUNT`` after each computed frame.

Not covered
-----------

* A request sent before the previous one is answered: whether its bytes are
  dropped or lost depends on when the response starts, which the interface
  leaves open.
* ``COMMIT_SOURCE`` in the same cycle as an accepted ``west_sof`` (``rules``
  drives discarded ones only), and ``COMMIT_ESTIMATE`` or ``SKIP`` as the
  engine finishes a frame, where the order is free.
* A core reset asserted in the set-up or hold window of a ``clk`` edge while
  the link decides: a two-state simulation resolves every sample to one
  value, so no run shows the split that the link's own sample of the core
  reset prevents (RF-2 in the design review). The same holds for the core's
  and the ring side's registers (RF-9). The structure is checked on the
  netlists instead (``check-link-reset``), and only the link's reset has a
  split model (``ring_reset_split``).
* The rules run at ``LANES`` = 4.
* The bound of eight ``clk`` edges within which an access cut by a ring
  reset takes effect: ``ring_reset_pulse`` and ``ring_reset_split`` check
  once or not at all some cycles later, and the bound is read from the RTL
  (the link takes no access after the second edge of the reset, or the third
  if the synchronizer's sample resolves late, and the register file executes
  two cycles after taking one).
* Responses that a ring reset cuts after they have started are dropped by
  ``ring_reset_split`` without a check.
* 65,536 or more first-pass frames ahead of the north order. The specification
  counts sequence numbers without limit, while ``SEQUENCE`` shows 16 bits, so
  what the block does when the two orders are 65,536 apart is left open.
* The saturation of ``DROP_COUNT`` and ``ERROR_COUNT``.
* ``LANES`` = 4 beyond the two runs of the four-lane build: the correction
  pass, back-to-back frames and a whole frame of 23.04 million cycles run with
  8 lanes only.

Surviving mutants
-----------------

The mutation check of the whole sign-off run R09 (output
``build/signoff/final2``) left three survivors. We ran each one again beside
the unchanged RTL through all twelve runs of the bench as it then was, with
every output compared at both edges of both clocks. No output differed, although the mutated register of 2
and 107 held a different value in several runs. For each of them no legal
stimulus reaches a port, so no run was extended and the design is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 14 18 22 40

   * - No.
     - Module
     - Place
     - Mutation
     - Verdict
   * - 2
     - ``sce_kernel_bank`` (bank 3)
     - ``rtl/sce_kernel_bank.sv:47``
     - ``macro_we`` stuck at 0 in ``!macro_we``, so ``read_pending`` follows
       ``macro_ce``
     - Equivalent. After a window write the bank's read register loads the
       macro output, which is undefined after a write. Its only readers are the
       crossbar register, which loads only while a fetch is valid, and the
       window read answer. Both sample it two edges after a read of that same
       bank, which reloads it first. In test mode every clock gate is open, so
       ``read_pending`` has no effect there.
   * - 25
     - ``sce_frame_ctrl``
     - ``rtl/sce_frame_ctrl.sv:355``
     - ``north_consume`` stuck at 1 in ``north_consume && north_complete``, the
       next value of ``north_has_est``
     - Equivalent under legal use. The mutant frees a complete estimate at the
       end of a bypassed north frame taken as one whose first pass has not
       started. A computing or complete estimate always carries a number from
       the north number up to, but not including, the west number. Its number
       can equal both only once the 16-bit numbers alias, with the north order
       65,536 frames behind, which *Scatter-correction engine: specification*
       (Frame flow) rules out. A scratch run past that limit (one
       ``COMMIT_ESTIMATE``, 65,535 discarded one-pixel frames, then a bypassed
       north frame) does show it, as ``STATUS`` then reads E0 free instead of
       complete.
   * - 107
     - ``sce_bin`` (slot 8)
     - ``rtl/sce_bin.sv:286``
     - ``s2_valid && s2_final`` stuck at 1 in the load enable of slot 8
     - Equivalent. Slot register 8 also loads while stage 2 holds a bin of a
       line that is not the last of its bin row. The slot registers are read
       only by the source-word write, one cycle after slot 9 of a last line
       has loaded. The stage-2 entry before that one is always slot 8 of the
       same line, and stage 2 then holds for at least eight cycles, so both
       designs write the same sum. Window writes to the source macros take
       their own data and are allowed only while binning is idle.
