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

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The ring rule had no solution for s = 0, so the source under a cell (4,800 terms a frame) had no ring.
     - r = 0 for s = 0 (Rings and kernels).
     - model test ``test_ring_rule``; every walk run includes it
   * - DR-2
     - serious
     - An address register in the kernel-bank wrapper made the fetch five cycles against a bound of four.
     - No address register in the wrapper; the macro's own capture is edge 1.
     - RTL assertion of exactly four cycles, in every bench run
   * - DR-3
     - serious
     - A 32-bit window write to a 256-bit macro with no mask overwrote the other seven slices, and a blend write per pair overwrote eight cells.
     - Writes go through a staging register and the last slice writes the word; the blend writes a word after five pairs.
     - ``window``
   * - DR-4
     - serious
     - A synchronous reset cannot pass a closed clock gate, so gated control flops stayed unknown.
     - Every clock gate opens while its domain is in reset.
     - four-state reset simulation; ``resets``
   * - DR-5
     - serious
     - In bypass or with the engine disabled no estimate was freed, the west port stalled the sensor and later frames were mispaired.
     - Discard and count frames without a free buffer; free an estimate at the end of its north frame in bypass too; enable and bypass act at frame boundaries.
     - ``frame_flow``
   * - DR-6
     - serious
     - A core reset during a ring read returned zeros with a success status, and a reset acknowledge repeated an access.
     - The core side of the crossing is reset with the ring and refuses requests during a core reset.
     - ``resets``
   * - DR-7
     - serious
     - Software could release an estimate that the correction pass was reading.
     - ``SKIP`` is refused once the correction pass has taken a transfer of that frame.
     - ``skip``
   * - DR-8
     - serious
     - No short run reached the end of a frame.
     - ``WALK_START`` sets the first word of the walk; a full frame runs outside the sign-off command.
     - ``frame_boundary``; full-frame run
   * - DR-9
     - minor
     - With 4 lanes the west port stalled instead of serving 45 frames/s.
     - Covered by the discard rule of DR-5 and the LANES = 4 rule of R2-5.
     - ``frame_flow``; model test of the LANES = 4 rule; ``lanes_flow`` of the four-lane build (``make bench-lanes4``)
   * - DR-10
     - minor
     - A registered ``west_ready`` took one transfer at the edge where reset took hold.
     - Port handshakes are gated by the asynchronously asserted reset-synchronizer output.
     - ``resets``
   * - DR-11
     - minor
     - Accumulator width was argued one bit short.
     - Text corrected: 40 bits needed, 44 built.
     - ``engine_walk``, ``workload``; model test
   * - DR-12
     - minor
     - The row-sum macro has separate read and write clocks.
     - Its wrapper ties both to ``clk``.
     - clocks check of the routed layout
   * - DR-13
     - minor
     - The frame cycle count was not a figure of the sign-off command.
     - Cycles per frame is a target of the project, measured by the full-frame run.
     - full-frame run
   * - DR-14
     - minor
     - The upsampling window spans two words of a row seven times a row.
     - The previous word of each row is kept in a register.
     - ``skip``
   * - DR-15
     - minor
     - The plan placed zone-frame changes on even columns.
     - Reason corrected; a pair never straddles a frame change.
     - model test ``test_pair_frames``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - serious
     - Clearing ENABLE to load kernels stranded a binned frame, which then blocked the north port or was paired with a much later north frame.
     - ENABLE only gates acceptance at ``west_sof``; every binned frame is computed.
     - ``frame_flow``; model test
   * - R2-2
     - serious
     - Discarded first-pass frames had no place in the north order, so a restart paired every north frame with the next frame's estimate.
     - Every first-pass frame takes a west sequence number; discarded and malformed frames pass north unchanged and free nothing.
     - ``frame_flow``, ``malformed``
   * - R2-3
     - serious
     - A core reset during a window access left the crossing waiting for a completion that never came.
     - The crossing answers ABORTED (effect unknown) and ignores a late completion.
     - ``resets``
   * - R2-4
     - serious
     - After a core reset in mid-frame the DMA's remaining transfers were taken as the top of a new frame, misaligning the north side for good.
     - ``NORTH_EN`` resets to 0 and gates ``north_ready``; software sets it once the DMA restarts at a frame's first pixel.
     - ``resets``
   * - R2-5
     - serious
     - With 4 lanes, taking any frame that found a free buffer accepted 0, 1, 3, 5, ..., not the every other frame that the SoC returns.
     - With LANES = 4, the frame after each accepted one is discarded.
     - model test of the LANES = 4 rule; ``lanes_flow`` and ``lanes_walk`` of the four-lane build (``make bench-lanes4``)

Review of the saturation count
------------------------------

The specification of ``SAT_COUNT`` (release 1.1) and its change request went
to a reader who had no part in either, before the RTL patch, with the task of
breaking them with concrete cases. The fixes are in *Scatter-correction
engine: interface* (Registers, Where requests meet) and *Scatter-correction
engine: specification* (Correction pass). Moderate rows were stated but
unclear; the bench runs are those of the release 1.1 bench (*Test plan*).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SC-1
     - serious
     - Pixel 2047 with e = 0 leaves the output at the limit without clipping.
       Counting outputs at a limit and counting differences out of range give
       different counts, by much on a bright scene.
     - A sample counts where the exact difference lies above 2047 or below
       -2048; a difference at either limit does not count.
     - model tests; ``sat_count`` frames 0 and 4, ``skip``
   * - SC-2
     - serious
     - East stalled across the last transfer: if the path to the subtraction
       could stall, the count at E+7 would miss the last samples or come late.
     - The path from the north port to the subtraction never stalls, so the
       count is complete at E+7 whatever ``east_ready`` does.
     - ``sat_count`` frame 0 (east low for 1,000 cycles)
   * - SC-3
     - serious
     - A ``CTRL`` write setting ``BYPASS`` in the cycle that takes a frame's
       first transfer could give the count or 0.
     - The frame uses the value held before the write; the write acts from
       the next frame.
     - ``sat_count`` frames 0 and 1, ``frame_flow``
   * - SC-4
     - serious
     - Software reading ``SEQUENCE`` and ``SAT_COUNT`` could pair a count with
       the wrong frame, since the edges of the number's advance and of the
       publication were not related.
     - The north number advances and ``STATUS`` bit 10 falls at edge E; a
       count is tied to its frame by reading ``SEQUENCE``, ``SAT_COUNT``,
       ``SEQUENCE``.
     - every count of ``sat_count``; ``malformed``
   * - SC-5
     - moderate
     - "Seven cycles after" could mean E+6 or E+7.
     - Both documents name edge E+7.
     - reads at E+6, E+7 and E+8 in ``sat_count`` and ``skip``
   * - SC-6
     - moderate
     - A read at the publishing edge was defined by an event that software
       cannot see, and a mix of two counts was not ruled out.
     - The read takes the count as held in its execution cycle, never a mix.
     - ``sat_count`` frame 1
   * - SC-7
     - moderate
     - A core reset between E and E+7, a read during reset and a read cut by a
       reset had no stated outcome.
     - A reset before E+7 cancels the publication; reads during it are
       IN_RESET and a cut read ABORTED, both with data 0.
     - ``sat_count`` frame 5, ``skip``, ``resets``
   * - SC-8
     - moderate
     - Back-to-back frames: the next frame's transfers taken before E+7 could
       land in either count.
     - They count towards the next frame.
     - ``sat_count`` frame 2
   * - SC-9
     - moderate
     - With ``LANES`` = 4 every other north frame publishes 0 one frame period
       later, which slow firmware reads as no clipping.
     - Stated: the count must be read within the next frame period.
     - not run (four-lane build has no correction pass run)
   * - SC-10
     - moderate
     - "Counted apart" left open that a transfer counts 0 to 4.
     - I and Q are separate samples: a pixel counts 0 to 2, a transfer 0 to 4.
     - model tests; ``sat_count`` frame 0
   * - SC-11
     - moderate
     - Software could not tell release 1.1 from 1.0, whose ``ID`` is the same.
     - A read of 0x000C out of reset is OK in 1.1 and BAD_ADDRESS in 1.0.
     - ``ring``
   * - SC-12
     - minor
     - Writes to 0x000C and addresses near it were not stated.
     - A write to 0x000C and any register address above it is BAD_ADDRESS.
     - ``ring``, ``sat_count`` frame 1
   * - SC-13
     - minor
     - A ring reset in mid-frame.
     - It leaves the count and the count in progress.
     - ``sat_count`` frames 0 and 1
   * - SC-14
     - minor
     - A ``SKIP`` granted between E and E+7.
     - The publication stands; the skipped frame publishes nothing.
     - ``sat_count`` frame 2

Review of the 1.25 GHz grade
----------------------------

The grade's section of the specification (*Scatter-correction engine:
specification*, The 1.25 GHz grade), with its class table of the 1.1 layout
at 800 ps, went to a reader who had no part in it, with the requirements and
the grade's locked targets, to break the plan against its budgets. The reader
ran no tool. Runs are those of the grade's run records (R19 the gap on the
1.1 layout, R20 the grade's layouts A and C, R21 the sign-off of all three
layouts).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - FG-1
     - serious
     - Hold repair that keeps 20 ps of setup slack has no fallback. On the
       1.1 layout 49 ends have under 20 ps of setup and under 50 ps of FF
       hold, and the SRAM inputs need 50 ps of hold behind a late macro
       clock, so the guard could leave hold misses.
     - The grade keeps 1.0's hold margin (25 ps). Its global route stage
       counts the ends that miss hold at FF after repair and stops the run
       if there is one. Sign-off judges hold on extracted parasitics.
     - R20 C: 0 ends after repair; sign-off hold +15.2 ps (R20), R21
   * - FG-2
     - serious
     - Joining a lane's two gates on one leaf leaves the accumulator
       subtree one buffer level deeper, about 31 ps later at FF, so the
       short path ``product_q[k]`` to ``acc_q[k]`` may still need hold
       delay at the shared D pin.
     - Measured on the grade: in lanes 3 to 6 the two gates' registers
       differ by under 4 ps at both corners; in lanes 0, 1, 2 and 7 the
       accumulator clock is 8 to 30 ps later at SS and 7 to 23 ps at FF,
       with the same sign at both corners. One setup end within 30 ps
       carries a hold cell (60 ps), against 119 on the 1.1 layout. The
       subtrees are not balanced further; this stays a listed weakness.
     - ``make gate-skew`` and ``timing-classes`` (R20 C); sign-off hold
   * - FG-3
     - serious
     - About 195 of the 243 failing ends are logic depth behind one clock
       gate (143 multiplier paths, the correction stage and the blend),
       which the clock change cannot reach, and the plan gave no synthesis
       result at 800 ps.
     - Synthesis at 800 ps met the period by its own estimate (+1 ps,
       33,704 cells, 8.5% SLVT). Layout A, with only that change, closed
       every class (+8.8 ps setup at sign-off).
     - R20 A, R20 C
   * - FG-4
     - minor
     - The fetch bound quoted edge 2 (macro to its own register), which does
       not depend on distance. The tight edge is the address into a bank
       (+67.8 ps on the 1.1 layout), then bank register to crossbar
       (+146.0 ps).
     - The specification gives the fetch slack by edge at 800 ps.
     - check-fetch (4 edges, every bank and lane); sign-off setup
   * - FG-5
     - minor
     - The core reset gets 400 ps of input delay inside the 800 ps bound,
       from the mean clock arrival, so about 85 ps stay on chip (+21.7 ps on
       the 1.1 layout). More tree latency comes off it directly.
     - The specification derives the 85 ps. The tree's latency is not
       raised by the grade's changes.
     - sign-off recovery on ``u_core_reset`` (R21)
   * - FG-6
     - minor
     - The budgets are right (281, 400, 320, 400 ps, 4.0 ns) but the "35%
       of 800 ps" wording gives 280, and the scaled budgets assume that the
       SoC's neighbours deliver 23 to 34 ps sooner.
     - The specification states the exact ratio (304/868 of 800 ps rounded
       up) and the integration notes list the tighter external delays.
     - sign-off port budgets (R21)
   * - FG-7
     - minor
     - The plan's 10% SLVT is below the 10.8 to 11% of the 868 ps layouts,
       and on the 1.1 lane path SLVT would pay most on the RVT flops and
       adders, not on the correction stage and blend, which are mostly SLVT
       already.
     - Synthesis places SLVT by path: 8.5% synthesized, 10.3% placed in
       the grade. No module gets a threshold of its own; the lanes' RVT scan
       flops stay (the grade closes without them).
     - check-vt; sign-off threshold share (R21)
   * - FG-8
     - minor
     - IR drop at the busy workload scales to about 0.9% per rail, but the
       vectorless case that stands in for glitch power (3.1% and 3.9% at
       1.152 GHz) scales to about 3.4% and 4.2%.
     - The grade's power run takes the bench at 800 ps (its design file).
       The vectorless case was then run on the routed layouts with a
       committed script: 2.00% in 1.0 and 2.32% in the grade on VSS, under
       the limit (R23); R05's higher figures came from a script not kept.
     - sign-off power and IR (R21); vectorless estimate (R23)
   * - FG-9
     - minor
     - The frame limit at 868 ps (10.00 ms) already fits a 10.1 ms frame,
       so "must fit in 9.2 ms" needed its reason.
     - The specification states that the SoC gives the engine about 9.2 ms
       of each frame. Cycles a frame and a pair are unchanged.
     - check-frame-cycles at 0.8 ns; sign-off pair cycles
   * - FG-10
     - minor
     - The SRAM-pin setup class sits at +3.9 ps on the 1.1 layout with 179
       to 236 ps of hold cells on paths that keep 63 to 111 ps of FF hold.
     - Hold repair with the setup guard; the class is not in the grade's
       30 ps list at SS.
     - ``make timing-classes`` (R20 C); sign-off setup and hold
   * - FG-11
     - note
     - The grade's utilization target was not stated.
     - The outline keeps its 52% starting utilization; the grade's routed
       layout is at 55.3%.
     - check-layout; sign-off placement
   * - FG-12
     - note
     - The pin map is kept by construction but was never compared.
     - The grade's floorplan stops on any pin off the map, and its views
       compare their pin map with ``doc/pin_map.csv``.
     - ``make fast-views`` (check-pin-map)
   * - FG-13
     - note
     - R19 timed only the functional mode; the gate-skew table's means did
       not match the worst path's clock arrivals; an SDC cited the plan
       loosely.
     - The gate-skew table gives the mean of early and late arrival at each
       corner, without the derates of a path report, which explains most of
       the lane path's 47 ps. Shift mode is timed on the grade at sign-off.
       The SDC comment was shortened.
     - R21 (both modes)

Review of the spare plan
------------------------

The spare plan of release 1.3 (*Scatter-correction engine: specification*,
Spare cells), with the requirements, the grade's class table of R20 and the
first spare layout (R24 layout A), went to a reader who had no part in it, to
break the plan on reach, hold, the spare flops, utilization and what a fix
would not find. The reader computed from the Liberty, LEF and RC files, the
class table's path file and layout A's DEF, and ran no flow or sign-off
tool. Runs are those of R24 (layouts A to G) and R27 (sign-off).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP-1
     - minor
     - The 80 ps cost at 30 um holds for a NAND2 (82 ps) but not for the
       AO-type cells that fixes mostly use (AO21 88 ps, AO22 92 ps), and the
       wire's RC over both legs is about 7 ps, not under 3.
     - The plan gives the cost by kind and the share of ends at 92 ps and at
       48 ps (an AO22 at 10 um), on the spare layout itself.
     - ``make spare-timing-classes`` (R24 G)
   * - SP-2
     - serious
     - Counted bit by bit, a condition on the 32 ``u_frame.src_slice``
       flops found 8 of the 32 AO21 or OA21 it needs within 30 um, and
       ``u_correct.r5_estimate`` 17 of 48. The plan's union count over a
       whole unit hid it.
     - The frame control, correction stage, blend and sequencer get one
       island for each 150 registers, at cluster centres, with 12 AO-type
       cells each, and the grid islands carry four. The spare check reports
       the buses of 16 bits and more that find one AO21, OA21 or AO22 of
       their own for every bit: 128 of 135 on layout G (of the frame's 23
       buses, 4 were served on layout A and 20 are on G).
     - spare check (bus figure), R24
   * - SP-3
     - serious
     - The plan asked for one or two delay cells at each changed end, which
       the pool does not hold near a 32-flop change, and the spare flops'
       clock arrival was never measured.
     - A gate added on a D input lengthens that path, so delay cells serve
       only the new short paths of a change; the plan now says so. The spare
       flops were measured: the 76 on leaves arrive within 3 ps of their
       leaf's registers, and the 84 behind island buffers (added for the
       clock slew, R24 F and G) 34 to 55 ps later at SS and 17 to 27 ps at
       FF. The plan gives both figures to a fix.
     - ``make spare-clocks`` (R24 G); hold at FF at sign-off (R27)
   * - SP-4
     - serious
     - Every spare flop took its island's clock, so the ring node island
       had six flops on ``ring_clk`` against the plan's four, and 26 of the
       115 ``ring_clk`` registers were over 30 um from any ``ring_clk``
       spare flop.
     - Kind ``flop`` is always on ``clk`` and ``ringflop`` on ``ring_clk``.
       Ring cover islands put two ``ring_clk`` flops within reach of every
       ``ring_clk`` register (three islands, worst 22.4 um). The spare check
       traces every spare flop's clock and the ``ring_clk`` reach.
     - spare check (R24 G, R27)
   * - SP-5
     - serious
     - The spare layout's tree differed from the grade's although both
       started from one global placement: 860 buffers against 792, the mean
       clock arrival (which the port budgets count from) 40 ps later, and the
       reset path at +1.2 ps after global routing against +61 ps.
     - Measured over layouts A to F: the mean arrival on the flow's
       extraction varied from 316 to 342 ps (grade 306) with small changes of
       placement, and the reset bound moves with it. Layouts E and F put the
       spares in after detailed placement (placed cells moved by 5.5 um at
       most) and keep the spare flops away from the tree builder. Layout G,
       the release, keeps +52.6 ps on the reset bound (grade +74.9 ps).
     - R24; sign-off slack and clocks (R27)
   * - SP-6
     - minor
     - The share-of-ends table came from a layout without spares.
     - It is now taken on layout G.
     - ``make spare-timing-classes`` (R24 G)
   * - SP-7
     - minor
     - A spare flop is RVT (about 90 ps clock-to-output at SS), has only QN,
       and stands outside the chains, so it cannot add a pipeline stage on
       the tight classes, and stitching it in adds a scan-input hold path.
     - The plan and the integration notes state these limits and ask a fix
       that uses a spare flop to repeat the scan check and shift-mode hold.
     - plan text only; no run
   * - SP-8
     - minor
     - The 128 ``clk`` spare flops are never gated and add clock power.
     - 76 hang on existing leaves; the other 84 share 43 island buffers.
       Their cost is in the power figure of 1.3 against 1.2.
     - sign-off power (R27)
   * - SP-9
     - minor
     - The sign-off checks might flag the spares (tied inputs, open outputs,
       registers that synthesis never made).
     - Run on the spare layout: structure and the equivalence checks pass
       with no entry for the spares.
     - sign-off (R24 E to G, R27)
   * - SP-10
     - note
     - 246 spare cells stand in the 6 um hold strips of layout A, at most
       0.9% of a strip's area.
     - No change; cover islands keep only the 2 um halo.
     - reader's computation
   * - SP-11
     - note
     - Island cells lie up to 5.3 um from the island point, and the check
       judged reach by island centre only.
     - The spare check also requires a spare of every kind of the grid mix
       within 30 um of every ``clk`` register (worst 27.2 um on layout G).
     - spare check
   * - SP-12
     - serious
     - One island at a spread unit's centroid reached 11 to 18% of the
       frame, correction and blend registers.
     - As SP-2: clusters of 150 registers.
     - spare check (bus figure), R24
   * - SP-13
     - note
     - An input loads about 1 fF, not 0.6 fF; the tie nets still stay under
       about 34 fF against 46 fF.
     - The plan's figure is corrected.
     - sign-off electrical (R27)
   * - SP-14
     - note
     - The pool cannot serve a new clock gate, an asynchronous-reset flop, a
       synchronizer, wide arithmetic or a change of threshold.
     - Listed in the plan as changes that need new base layers.
     - plan text only
   * - SP-15
     - note
     - A spare taken into use keeps its ``spare_`` name and dont_touch mark.
     - The metal-only stage takes a spare by name, clears its mark, and
       keeps the marks of the tie nets that the other spares stay on. A fix
       script finds free spares by their inputs still on a tie net.
     - integration notes; metal-only stage

Review of the change in metal
-----------------------------

The requirements of release 1.4, the interface specification of the clear
and the revision (*Scatter-correction engine: interface*, Clearing the counts,
Releases and revision) and the mapping plan (*Scatter-correction engine:
specification*, Release 1.4 in metal) went to a reader who had no part in the
change, with the first routed 1.4 layout (mapping A of R28) and its edit
list. The reader traced the edits in the 1.3 netlist, simulated both
netlists with forced commands, compared the two DEFs by layer and read the
timing reports, and ran no layout, synthesis or sign-off tool. The fixes
were made in later mappings of R28, and the runs are those of R28 and R29.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MC-1
     - serious
     - Mapping A clears both counts, but answers operation 0 with REFUSED
       whenever a ``SKIP`` would be refused, which is most of the time. One
       pin of the status capture was moved to a net that matched the new
       function on every random vector the script drew: only 3 of its 262,144
       vectors executed operation 0 with the status captured, and in all
       three the ``SKIP`` grant was 1. Simulated with the command forced,
       the two status bits differed in 145,232 of 262,144 vectors.
     - The script adds as many vectors again near those that show the
       change (one bit in 16 flipped), and does all its work on both sets.
       The status bits are now mended on gates that feed only changed
       register inputs. Our equivalence check of the routed 1.4 netlist
       against the 1.4 RTL and sign-off's ``equiv`` and ``rtl`` checks prove
       the edits.
     - ``make metal-equivalence`` (R28), sign-off ``equiv``, ``rtl`` and
       ``gatesim`` (R29)
   * - MC-2
     - serious
     - The plan said that the new nets stay on M2 to M5, so that the masks
       from V5 up are kept, but mapping A changed M6, M7 and their vias: a
       touched net is rerouted whole, and the router took M6 and M7 for some
       new wires. A router whose top layer is M5 reroutes every net with
       wire above (5,510 nets).
     - The plan now says that the masks from V7 up stay. ``make
       metal-layers`` compares the 1.3 and 1.4 DEFs layer by layer, and the
       frozen table holds V7, M8, V8 and M9.
     - ``make metal-layers`` (R28), sign-off ``frozen`` (R29)
   * - MC-3
     - serious
     - Four connections of mapping A lay beyond the 30 um reach, although its
       report said none did, because the script measured a spare only against
       the pins that it drives. The long new wire on ``req_wdata[1]`` slowed
       that flop's own path to the row-sum macro, and setup at SS fell from
       +8.6 to +2.6 ps on the flow's timer.
     - A tap whose driver stands more than 10 um from its spare now goes
       through a spare buffer beside the driver. The map report gives every
       spare's farthest pin.
     - map report (R28), sign-off ``slack`` (R29)
   * - MC-4
     - minor
     - The 39 pins that take the new reset term lie within 14 x 3 um, yet
       mapping A fed them from four buffers in groups of 12, three of them 15
       to 29 um away, with the pins of one gate on two buffers.
     - Up to 40 loads share one buffer beside them, and the groups are cut
       by place.
     - map report (R28), sign-off ``electrical`` (R29)
   * - MC-5
     - note
     - The new short paths into the counts run through four cells and 80 to
       100 um of wire; none is among the worst hold ends at FF (+16.9 ps
       and up, as on 1.3).
     - None needed, because those paths keep more hold slack than the worst
       end of the block.
     - sign-off ``slack`` at FF (R29)
   * - MC-6
     - minor
     - ``clear_counts`` runs on the RTL in the bench script, so none of its
       rules reached the metal change.
     - Sign-off's gate-level runs take every bench run, ``clear_counts``
       among them, on the 1.4 synthesized netlist and on the routed 1.4
       netlist.
     - sign-off ``gatesim`` (R29)
   * - MC-7
     - minor
     - The bench measured the one-edge delay from a west transfer to its
       count, which every clear rule depends on, but only noted it.
     - The run fails unless the delay is one edge, for discarded and for
       malformed frames.
     - ``clear_counts``
   * - MC-8
     - minor
     - The case of a clear as the first access after the core reset could
       not fail, since the counts were 0 anyway, and the specification left
       open which cycle decides between IN_RESET and OK.
     - A discarded frame now comes between the end of the reset and the
       clear's edge. The specification says that the cycle in which the core
       side first sees the request decides.
     - ``clear_counts``
   * - MC-9
     - note
     - The clear reaches the counts only through the register file's state,
       which the core reset clears, and no ring signal enters the new logic.
     - None needed, because both reset rules hold in the RTL and in the
       mapped logic.
     - ``resets`` and ``clear_counts``, also at gate level (R29)
   * - MC-10
     - note
     - The specification said that bit 4 and the bits above it have no
       effect, but bits 3 and 2 have none either.
     - The specification says bits 31..2.
     - ``clear_counts`` (writes 0xFFFF_FFEC)

Faults of the frame control and the ring crossing
-------------------------------------------------

Five faults of the 1.0 RTL, carried by every release up to 1.4, were found
by running the block against its documents and by reading the ring
crossing. They are mended in the RTL that releases 1.5 and later are built
from. The run ``rules`` of the testbench (*Scatter-correction engine: test
plan*, Frame and reset rules) holds a case for each fault that a simulation
can show, and fails on the RTL before the mends (R32).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RF-1
     - serious
     - A ``ring_rst_n`` pulse shorter than a ``ring_clk`` period, near the
       last byte of a ``REG_WRITE`` of ``SKIP``, made the access execute twice
       (``SEQUENCE`` 0x0002_0002), and about one pulse in twenty near a
       ``MEM_WRITE`` left the link waiting for good. The core side of the
       crossing left reset through a ``clk`` synchronizer fed from the
       ``ring_rst_n`` port, two ``clk`` edges after the pulse, while the ring
       side clears its request only at a ``ring_clk`` edge, so the new link
       took the old request again.
     - The core side's reset synchronizer is fed from the ring side's
       synchronized reset, so it leaves reset only after the ring side has
       cleared its request. The reset crossing entry of each sign-off
       configuration names that path.
     - ``rules``, case ``ring_reset_pulse``; sign-off ``crossings``
   * - RF-2
     - serious
     - ``link_state``, ``ack``, ``link_status`` and ``link_rdata`` took the
       core's synchronized reset as data in their next state, although it
       asserts at any moment and does not reset them. A reset falling in the
       set-up or hold window of an edge could split them: a state with the
       acknowledge low hangs the ring until a ring reset, and a split status
       answers OK for an access that never ran.
     - The link samples the core reset in one ``clk`` flop
       (``core_in_reset``, reset with the link) and decides only on that
       sample. The acknowledge is bit 2 of ``link_state``, set in
       ``LINK_ACK`` alone. A completed access waits one cycle in
       ``LINK_DONE``, so that a reset asserted in its execution cycle, which
       the sample shows one edge later, still answers ``ABORTED``.
     - No two-state simulation can show a split: the simulator resolves
       every sample to one value, so no run covers it. ``make
       check-link-reset`` traces the core reset forward through the logic
       of the synthesized netlist and of the layout, and fails unless
       ``u_ring.core_in_reset`` is the only ring-node register that it
       reaches (38 registers in 1.1 and 1.4, R32).
   * - RF-3
     - serious
     - Two ``COMMIT_ESTIMATE`` commands granted while a frame was binned gave
       both estimate buffers newer numbers than that frame. The engine then
       had no buffer for it, every later north frame waited, and only
       ``rst_n`` left the state (``STATUS`` 0x0A2).
     - ``COMMIT_ESTIMATE`` is refused while a source buffer is filling or
       full, or binning takes a frame in the same cycle. A committed
       estimate is newer than every waiting frame, so none is left without
       a buffer.
     - ``rules``, case ``commit_estimate_order``; ``clear_counts`` (its
       commits while a frame is received are now refused)
   * - RF-4
     - minor
     - A ``COMMIT_SOURCE`` executed in the cycle of a discarded ``west_sof``
       was refused, and source and row-sum window accesses in that cycle
       were BUSY, because the frame control tested ``west_sof`` rather than
       whether binning takes the frame.
     - The commit and the window test whether binning takes the frame. A
       commit granted beside a discarded sof takes the number after the
       sof's, as ``COMMIT_ESTIMATE`` does.
     - ``rules``, case ``commit_source_sof``
   * - RF-5
     - minor
     - The assertion ``window_only_when_idle`` stopped a simulation on a
       legal row-sum write followed by a ``west_sof`` at edge C: the window
       carries out an access in the cycle after its grant, and the assertion
       asked for no sof in that cycle.
     - The assertion asks for what the design needs there, binning not
       busy. Binning uses the row sums only from a bin's eighth pixel on.
     - ``rules``, case ``rowsum_window_sof``
   * - RF-6
     - minor
     - The reason of the crossing of ``request_cmd``, ``request_addr`` and
       ``request_data`` said that the fields are written before the request
       rises, but ``request_data[7:0]`` is written at the same edge.
     - The reason now says why the crossing holds: the register file
       captures the fields at least two ``clk`` edges after the first
       synchronizer stage can see the request, on a path bounded to one core
       period.
     - sign-off ``crossings``
   * - RF-7
     - note
     - The link's sample of the core reset moves two outcomes by one cycle.
       A request that its core side first sees in the first cycle with
       ``west_ready`` high after a core reset is answered IN_RESET, and one
       first seen in the cycle in which the reset asserts is answered
       ABORTED, where the earlier RTL answered OK and IN_RESET. Neither has
       an effect in the core.
     - The interface states the new boundary, and ``clear_counts`` sweeps
       it.
     - ``clear_counts``, ``resets``

Resets that assert at a clock edge
----------------------------------

One more fault of the same kind as RF-2 shows once the skew between the
loads of a reset net is modelled. Its cause was looked for in every domain,
and the mend, in the RTL of releases 1.7 and 1.8, reaches the core and the
ring side as well as the link.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RF-8
     - serious
     - ``link_state``, ``u_request_sync`` and ``core_in_reset`` took the
       output of the link's reset synchronizer, which asserts at any moment,
       each as its own synchronous reset, and ``acc_valid`` is decoded from
       all three. With the reset reaching the last two 40 ps after the
       first, a ring reset falling 10 to 30 ps before a ``clk`` edge while
       the link acknowledged a ``REG_WRITE`` of ``SKIP`` raised ``acc_valid``
       for one cycle, and the register file, which the ring reset does not
       reset, executed the ``SKIP`` again (``SEQUENCE`` 0x0002_0002).
     - Each reset synchronizer has a second chain, captured at once and
       released at the same edge as the first, whose last flop has no
       asynchronous clear. The link's registers take that chain, so an
       assertion reaches all of them at the first ``clk`` edge after it.
     - ``rules``, case ``ring_reset_split``, on a simulation copy with the
       skew modelled (``tests/ring_reset_split.sh``); ``check-link-reset``
   * - RF-9
     - minor
     - The core's registers and the ring side's took their synchronizers'
       asynchronous outputs in the same way. A core reset split at an edge
       could let a unit write a macro word from a mixed state, although the
       macros keep their contents through a core reset. A ring reset split
       could write the request fields from a mixed state, which every
       request rewrites before it rises, so no wrong result followed there.
     - The core's and the ring side's registers take the second chain too.
       The first chain still closes the ports at once, feeds the link's
       synchronizer and the link's sample of the core reset, and the ports
       open once both chains have released.
     - ``check-link-reset`` fails unless each chain's first stage reaches
       only its second, the core reset's first chain only
       ``u_ring.core_in_reset``, and the ring reset's only the link's
       synchronizer; sign-off ``crossings``
   * - RF-10
     - note
     - Registers now take a reset one clock edge after it asserts (two if
       the second chain's flop resolves late), and leave it at the same edge
       as before. The link's answers around a core reset do not move, since
       its sample reads the first chain. A ring reset reaches the link one
       ``clk`` edge later: the link takes no access after the second edge
       (the third, with a late sample), and the register file executes two
       cycles after it takes one, so an access cut by a ring reset takes
       effect by the fifth ``clk`` edge, within the eight allowed.
     - The specification and the interface say that the ports close at once
       and the registers take the reset at the next edge.
     - every bench run unchanged; the bound is read from the RTL
