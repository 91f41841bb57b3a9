Integration notes
=================

``sce`` is delivered as one flat hard block. This note is for the chip
integrator: what the block needs from its surroundings, how software brings
it up, and which views come with it. Port behaviour and registers are given
in *Scatter-correction engine: interface*, and the function in
*Scatter-correction engine: specification*.

Hand-off views
--------------

``make views`` builds every view from the routed database into
``build/sce/views/``:

=================== =============================================================
View                Contents
=================== =============================================================
``sce.gds``         merged layout; the 17 macros are black boxes (fakeram views)
``sce.lef``         abstract with pins, obstructions and the M8/M9 supply straps
``sce_ss.lib``      timing model at SS (0.63 V, 100 C), one corner a session
``sce_ff.lib``      timing model at FF, written in a session of its own
``sce.v``           final netlist, scan chains included
``sce_ss.spef``     parasitics at the slow corner (and ``sce_ff.spef``)
``sce_func.sdc``    constraints of each mode as read, with ``sce_shift.sdc``
=================== =============================================================

The timing models and the written constraints leave out the board's
driving cell, which the top replaces with its own drivers. The timing
models carry the same port budgets as the constraints. Port
delays count from the mean clock arrival at the block's registers, so the
top must balance its own tree to that latency (reported in the runs table).

Placement at the top
--------------------

The block must be placed with its west edge against the demodulation front
end and its north edge toward the SoC fabric. Pins lie on the edges given in
the specification's floorplan: ``west_*`` west, ``north_*`` and ``ring_*``
north with ``clk`` and ``rst_n`` near the middle of the north edge,
``east_*`` east, and the test pins on the south edge. The pixel die's TSV
field lies over the keep-out inside the block, which holds no cells and no
M1 to M5 wiring; the top must route nothing on M1 to M5 over it either.

The block uses M1 to M7 for signals and M8/M9 for its supply. It is fed from
the SoC's bumps through its M9 straps: VDD and VSS bumps of 16 um on a 50 um
pitch for each rail, with no bump over the keep-out. The static IR-drop
limit of 3% belongs to the block alone; a top that adds its own drop must
share the limit between the levels, since their drops add.

Clocks and resets
-----------------

``clk`` (1.152 GHz) clocks the core and all macros, and ``ring_clk``
(100 MHz) the ring node; the two are asynchronous, and every crossing
between them is synchronized inside the block. Both resets are active low,
may be asserted at any time without a clock, and are released inside the
block through two-flop synchronizers. Either may be used alone. Scan shift
runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` high; chains
0 to 6 hold the core flops and chain 7 the ring-clock flops.

Bring-up sequence
-----------------

1. Release ``ring_rst_n`` and ``rst_n``. ``CTRL`` is 0: no first-pass frame is
   accepted, and ``north_ready`` is low.
2. Read ``ID`` (0x5CE00008 with eight lanes).
3. Load the kernels through the access window (macros 8 to 15, one 32-bit
   write per word), while the engine is idle.
4. Start the DMA of the correction pass at a frame's first pixel, then set
   ``CTRL`` to ENABLE | NORTH_EN.

To change kernels in operation, clear ENABLE, wait until ``STATUS`` shows
the engine idle (bit 9 low), load, and set ENABLE again. Frames already
binned are computed before the engine goes idle. Frames that arrive while
ENABLE is clear keep their place in the north order and pass the correction
pass unchanged.

After a core reset in operation, the DMA must be stopped and restarted at a
frame's first pixel before NORTH_EN is set again, because the north port
carries no frame marker. A frame that the SoC will not return must be
skipped with the ``SKIP`` command before its north turn comes, or the north
order waits for it.
