# Kelibia-SCE: scatter-correction engine

`sce` removes lens stray light from the complex frames of a stacked 640 x 480
indirect time-of-flight sensor. It bins each first-pass frame 8 x 8 into an
80 x 60 source grid, convolves the grid with a spatially variant ring kernel
(4 x 4 field zones by 128 rings, eight MAC lanes fed by a coefficient
crossbar from eight kernel banks), and subtracts the bilinearly upsampled
estimate from the same frame when the SoC's DMA returns it. It is one flat
ASAP7 block of 272.70 x 218.16 um at 1.152 GHz with 17 SRAM macros,
floorplanned around its coefficient crossbar above the pixel die's TSV
field.

![Routed layout](doc/layout.png)

**Status: release 1.0, SIGNOFF PASS.** `make signoff` rebuilt the block
from an empty build folder at commit `43ecd45` and passed all 28 applicable
sign-off checks and every own check (run R14); the release bars passed on
the same build (R15). The pending list is empty. The release note is
`doc/release.rst`.

## Targets

Measured figures come from R14 unless the row names another run of the runs
table under `runs/`. The SRAMs have typical-only timing views (derated 10%)
and no power model beyond the specified estimates, so timing, power and IR
figures that involve them are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 26 ps | 868 ps | slack +30.7 ps (TT +156.0, FF +208.3) | R14 |
| Hold at SS and FF, 8 ps | slack >= 0 | SS +18.4 ps, FF +5.8 ps | R14 |
| Ring clock and scan shift | 10 ns | shift setup +627.2 ps at SS, hold +5.8 ps at FF | R14 |
| Port budgets west / north / east / ring | 304 / 434 / 347 ps / 4.0 ns | met (sign-off `sdc`, `slack`), port skew 21.6 ps | R14 |
| Throughput, cycles between pair results | 4,800 | 4,800 | bench `workload`, R14 |
| Cycles per complex frame | at most 11,525,000 | 11,521,002 | full-frame run, R14 |
| Coefficient fetch, ring index to lane operand | at most 4 cycles, every bank | 4 edges for all 8 banks and 8 lanes | own check `fetch`, R14 |
| Outline | 1.25:1 at 52% starting utilization | 272.70 x 218.16 um, 54.9% routed | R14 |
| TSV keep-out | 6% of the outline, centred, centre at a third of the height | 66.7 x 53.4 um, no cells, no M1-M5 wire | own check `layout`, R14 |
| Routing layers | M1-M7 signals, M8-M9 power | as specified, 0 router violations | R14 |
| Static IR drop, per rail | at most 3% | VDD 0.81%, VSS 0.85% on the busy workload (138.8 mW) | R14, R10 |
| SLVT share | at most 32% of cells | 10.8% | own check `vt`, R14 |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers in six draws of 124 of 616 windows, LVS clean | R14, R12 |
| Size | about 50,000 cells (corrected to about 33,000 by trial synthesis) | 32,664 synthesized, 44,497 placed | R01, R14 |
| `LANES` = 4 | 45 frames/s, every other frame discarded | walk and frame-discard rule pass in RTL simulation | R13 |

## What is closed and what is open

Closed: function against the reference model (nine bench runs, coverage
99.6% of lines and 99.0% of branches, 28 of 30 and 19 of 20 mutants caught,
gate-level runs on both netlists), timing in both modes at every corner,
power and IR drop on a busy engine, layout rules in the sampled windows,
LVS, scan (eight chains flushed), equivalence of both netlists with the
RTL, and a layout that repeats bit for bit from an empty build folder (R11).

Open, and listed so that nobody mistakes them for checks that passed:

- The macros are the kit's fake SRAMs: their timing is typical-only, their
  power is an estimate, and DRC and LVS stop at their boundary. Every figure
  that rests on them is an estimate until real memories replace them.
- The sign-off DRC deck samples windows. Six draws of 124 of the 616
  windows (R09's and five more, R12) found nothing, but their overlap was
  not measured, so part of the die may never have been judged, and no
  whole-die deck run was made.
- Power comes from a simulation without cell delays, so glitch power is left
  out. R05's vectorless estimate, with about four times the logic power of the
  busy workload, gave 3.1% (VDD) and 3.9% (VSS) of drop beside the keep-out,
  over the limit, so the real margin on IR drop is not known.
- FF hold closes with +5.8 ps on a scan input (`scan_in[3]` to its chain's
  first flop, against an external minimum delay of 0). Inside the block the
  least FF hold slack is +16.8 ps, into an estimate SRAM, and +24.6 ps
  between registers (R14). Flat timing at a top has been seen to lose 4 to
  6 ps of hold against a block timed alone, so the top must time hold
  across the boundary flat.
- `LANES` = 4 is simulated only in two short runs (R13); a whole four-lane
  frame and the correction pass at four lanes are not.
- West and north sequence numbers are 16 bits: the north order must not
  fall 65,536 frames behind (specification, Frame flow).
- Three mutants survive (2, 25, 107). The test plan argues that each is
  equivalent under legal use; 25 shows only past the 65,536-frame limit.
- The sign-off RTL check rests 581 of 24,895 compare points on random
  cycles rather than a proof.

## Running it

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
OpenROAD, Yosys, KLayout, Verilator, Python 3 with NumPy, and the sign-off
command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` from a fresh checkout |
| `make ci` | the reference model's unit tests; sign-off `lock,design,bench,mutants,coverage`; the four-lane bench; the flow through global placement with its checks; equivalence of that netlist with the RTL; `signoff --early` on the placed DEF; the floorplan check |
| `make gds` | every stage to the routed, merged GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC and the pin map |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's own checks |
| `make own-checks` | scan shift, reset X, layout targets, SLVT share, fetch bound, frame cycles, size |
| `make bench-lanes4` | the testbench at `LANES` = 4 |
| `make model-tests` | unit tests of the reference model |
| `tests/run_bench.sh` | the nine bench runs in Verilator; `tests/run_bench.sh full_frame` the full frame |

`build/` holds everything generated. Make it a link to a scratch folder
before the first run. The layout repeats exactly at the pinned thread count
(`THREADS` in `tools/tools.mk`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes and pin map, design review, test plan, release note |
| `rtl/`, `sim/` | RTL, one module per file; behavioural models of the macros and the clock-gate cell |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbench, case generator and cases, model unit tests |
| `constraints/` | SDC by mode: `func`, `shift` |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, views and checks |
| `signoff/` | sign-off configuration, locked targets and pending items |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names a tool |
