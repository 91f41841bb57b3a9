R10: power and IR drop on a busy engine
=======================================

The sign-off power and IR checks take their activity from the bench run
``workload``. Until now that run committed a source buffer and started a walk
over a grid and kernel banks that it never wrote, so the MAC lanes multiplied
constant operands. Sign-off read 129 mW, of which 119 mW were the macros and
about 1 mW combinational logic (R08, R09), and its 0.84% of drop said nothing
about a busy engine. R05's vectorless estimate, with an activity of 0.1 on
every net, had given 3.1% on VDD and 3.9% on VSS beside the keep-out.

The run now bins a full-range first-pass frame (samples over -2048 to 2047)
into S0 and walks it from estimate word 243 with full-range pseudo-random
coefficients in all eight banks, while the next frame is binned into S1 and
north frame 0 is corrected. The two estimate words of the measured pairs are
read back and compared with the model, so the run is also a functional test
(*Scatter-correction engine: test plan*, workload). It prints
``FIGURE busy_from_ns`` and ``FIGURE busy_to_ns`` around eight pairs in which
``STATUS`` shows all three units busy, and ``[power]`` in the sign-off
configuration takes those two figures as ``from_ns`` and ``to_ns``.

We ran ``signoff run signoff/sce.toml -D build=build/sce --only power,ir -j 4
--out build/signoff/wl_power`` on the R09 layout (built with 8 threads), with
the workload as first written. Trimming the bench afterwards made ring
accesses shorter and moved the window to 273,118 to 307,658 ns with the same
activity; the whole run of R14 gives the figures of the committed bench::

  PASS  power   138.8 mW on the run test=workload, mode func, corner TT
        note: activity is counted from 273398 to 308048 ns of the run's 322448
  PASS  ir      drop/VDD 0.81029 % (at most 3), 5.67 mV at clkbuf_2_2_0_clk (161.082, 132.57)
                drop/VSS 0.84529 % (at most 3), 5.92 mV at u_bin.u_rowsum.u_ram (25.51, 17.664)

==================== ============================ ============================
Figure               Before (R09, final2)         After (wl_power)
==================== ============================ ============================
Total power (TT)     129.1 mW                     138.8 mW
Macros               119.2 mW                     119.2 mW
Sequential           5.1 mW                       7.9 mW
Combinational        1.0 mW                       7.3 mW
Clock tree           3.9 mW                       4.5 mW
MAC lanes (named)    1.7 mW                       3.4 mW
IR drop, VDD         0.78% (5.5 mV)               0.81% (5.7 mV)
IR drop, VSS         0.84% (5.9 mV)               0.85% (5.9 mV)
==================== ============================ ============================

The logic now draws about 20 mW where it drew 10, and the drop barely
moves, because the macros' 119 mW (their Liberty internal power plus the
specification's estimates of 6, 1.5 and 1 mW a macro) dominate. The maps
(``scripts/ir_map.py``, VDD left and VSS right, dark blue for no drop, red at
the 3% limit) show where it builds up: around the eight kernel banks in the
middle of the die, whose current enters the grid at the banks, and at the
row-sum register file in the south-west corner, the worst VSS point. The
largest segment currents, about 2.5 mA, run in the M9 straps right beside
the bump feed points; the via stacks and M1/M2 rails carry far less.

.. figure:: r10_ir_idle.png

   Before: the old workload on the R09 layout.

.. figure:: r10_ir_busy.png

   After: the busy engine on the same layout.

With 0.85% on the worse rail against 3%, the grid needs no change, and the
R05 grid (0.8 um M8 straps every 2.7 um, 1.6 um M9 straps, four-cut stacks)
stays. Wider straps would not help much anyway: the technology's spacing
table asks 0.5 um beside an M8 or M9 wire of 0.5 um and 1.0 um beside one of
1.0 um, so no width raises a net's share of either layer above about a third,
against 30% now. A trial with 1.0 um M8 and 2.0 um M9 straps on the same
pitches left 199 M8 and 79 M9 spacing violations after detailed routing and
was dropped.

Two things are left out, and both make the real figures higher. The activity
comes from a simulation without cell delays, so glitch power is missing, and
the MAC lanes' adder trees glitch. R05's vectorless estimate, with about
88 mW of logic, stays the bound for that case: 3.1% and 3.9% beside the
keep-out, over the limit. The macros' power is only what their views and the
specification state.
