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
about 240 ``clk`` cycles, so the bench sends only the slices of a word that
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
   * - bin_frame
     - One whole first-pass frame with gaps; its first twenty bins sum to the s18 limits.
     - Source grid read back: one word of every bin row, two slices each, so every word column and slice, and the two words of the extreme bins.
     - DR-3, DR-11
   * - engine_walk
     - Window-loaded source grid and kernels, ``COMMIT_SOURCE``, a walk of the last ten pairs. Then the same grid walked again while a frame, cut in bin row 1 by an early ``west_sof``, and the frame it starts are binned into S1; that frame walked from word 303 and stopped by a core reset.
     - Estimate words 478 and 479, word 477 untouched, 4,800 cycles a pair, PAIR_COUNT, FRAME_COUNT and buffer states after the walk. The S1 grid read back; estimate words 303 to 305, so every lane with a large weight and a walk across a cell row; the frame still running after word 303, which ends a cell row; buffer states during both walks.
     - DR-1, DR-3
   * - correct_frame
     - Window-loaded estimate, ``COMMIT_ESTIMATE``, a whole north frame with random gaps and east back-pressure.
     - All 153,600 east words, so every word boundary of every pixel row; buffer states before, during and after.
     - DR-3, DR-14
   * - window
     - Three words of each of the 17 macros, every slice; accesses while binning, the engine and the correction pass own the memories.
     - Readback; staging across words and macros; three separate staging registers; BUSY with no effect and staged slices kept; BAD_ADDRESS.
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
     - Two committed estimates; SKIP before and during a correction pass and while a frame is computed; SKIP swept across the first transfer of its frame; ``COMMIT_ESTIMATE`` swept across the ``west_sof`` of a discarded one-pixel frame, then raced in the same clk cycle after 16 such frames.
     - SKIP answers; the next north frame corrected with the next estimate; where SKIP and the first transfer meet, the east words follow the estimate that the answer implies. The commit and the frame take a sequence number each, also when they meet in one cycle and the numbers pass 16.
     - DR-7
   * - extremes
     - Samples of -2048 and coefficients of -32768 over the last five pairs.
     - Estimate word 479, where every cell saturates.
     - DR-11
   * - frame_boundary
     - Two window-loaded frames back to back, each walked from word 478; a north frame while the second is computed.
     - End of frame A, buffer swap and start of frame B within 5,000 cycles; east words of pixel rows 468 to 479 against estimate A (cell row 58 and row 59 up to the walk start are loaded through the window beforehand); estimate words of both frames; FRAME_COUNT and PAIR_COUNT.
     - DR-8
   * - workload
     - Binning, engine and correction pass at once.
     - ``FIGURE pair_cycles``, exactly 4,800; east words.
     - DR-13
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

The full-frame run (``+test=full_frame``) is not one of the twelve. It loads
the walk source grid and every coefficient, computes one whole frame from
``WALK_START`` = 0, compares all 480 estimate words and prints
``FIGURE frame_cycles N`` (at most 11,525,000). The figure runs from a
``CYCLE`` read before the ``COMMIT_SOURCE`` to a ``CYCLE`` read after
``STATUS`` shows the engine idle, so it overstates the frame by up to three
ring accesses (about 700 cycles).

Running
-------

``tests/run_bench.sh`` builds the testbench in Verilator under
``build/bench/`` and runs the twelve runs, or the runs named on its command
line, and prints each run's verdict, wall time and cycle count::

    tests/run_bench.sh
    tests/run_bench.sh full_frame

The twelve runs simulate about 3.8 million ``clk`` cycles and take about
30 s together on one core, against the 40 s that sign-off allows. The
full-frame run simulates 13 million cycles and takes a few minutes.

After a change to the model or to a stimulus formula, the case files are made
again with ``python3 tests/gen_cases.py``.

Not covered
-----------

* A request sent before the previous one is answered: whether its bytes are
  dropped or lost depends on when the response starts, which the interface
  leaves open.
* ``COMMIT_SOURCE`` in the same cycle as a ``west_sof``, and ``COMMIT_ESTIMATE``
  or ``SKIP`` as the engine finishes a frame, where the order is free.
* 65,536 or more first-pass frames ahead of the north order. The specification
  counts sequence numbers without limit, while ``SEQUENCE`` shows 16 bits, so
  what the block does when the two orders are 65,536 apart is left open.
* The saturation of ``DROP_COUNT`` and ``ERROR_COUNT``.
* ``LANES`` = 4, which the testbench does not build.
