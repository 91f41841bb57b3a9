# Kelibia-SCE: scatter-correction engine

`sce` removes lens stray light from the complex frames of a stacked 640 x 480
indirect time-of-flight sensor. It bins each first-pass frame 8 x 8 into an
80 x 60 source grid, convolves the grid with a spatially variant ring kernel
(4 x 4 field zones by 128 rings, eight MAC lanes fed by a coefficient
crossbar from eight kernel banks), and subtracts the bilinearly upsampled
estimate from the same frame when the SoC's DMA returns it. It is one flat
ASAP7 block of 272.70 x 218.16 um with 17 SRAM macros, floorplanned around
its coefficient crossbar above the pixel die's TSV field, in two speed
grades of the same outline and pins: 1.152 GHz and 1.25 GHz.

<img src="doc/layout_r16.png" alt="Routed layout of release 1.6" width="360">

**Status: releases 1.5 and 1.6, SIGNOFF PASS with their release bars.** The
current release of each grade is 1.5 at 1.152 GHz and 1.6 at 1.25 GHz, both
at commit `e826fb2`. They are the functions of releases 1.1 and 1.4 with five
faults of the frame control and the ring crossing mended (design review,
RF-1 to RF-6), laid out anew from synthesis: 1.5 with the stages of 1.0, 1.6
with those of the grade and its spare cells. Both layouts rebuild bit for bit
from an empty build folder, and each passed sign-off with `--record` and
with `--release` (R32). The pending list is empty. The releases, their figures
and their runs are in `doc/release.rst`; the project's tools are listed in
`tools/README.rst`.

## Targets

The SRAMs have typical-only timing views (derated 10%) and no power model
beyond the specified estimates, so timing, power and IR figures that involve
them are estimates. Where the 1.25 GHz grade's target differs from the
specification's, the grade's is given with the figure. Figures are sign-off's
of R32.

| Target | Specification | 1.5, 1.152 GHz | 1.6, 1.25 GHz |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 26 ps | 868 ps | slack +30.5 ps (TT +153.0, FF +205.5) | 800 ps: slack +19.6 ps (TT +127.3, FF +177.6) |
| Hold at SS and FF, 8 ps | slack >= 0 | SS +26.7 ps, FF +10.4 ps | SS +12.8 ps, FF +5.1 ps |
| Ring clock and scan shift | 10 ns | shift setup +598.4 ps at SS, hold +10.4 ps at FF | shift setup +582.2 ps at SS, hold +5.1 ps at FF |
| Port budgets west / north / east / ring | 304 / 434 / 347 ps / 4.0 ns | met, port skew 17.7 ps | 281 / 400 / 320 ps / 4.0 ns: met, port skew 9.0 ps |
| Throughput, cycles between pair results | 4,800 | 4,800 | 4,800 |
| Cycles per complex frame | at most 11,525,000 | 11,521,002 | 11,520,950 |
| Coefficient fetch, ring index to lane operand | at most 4 cycles, every bank | 4 edges for all 8 banks and 8 lanes | 4 edges for all 8 banks and 8 lanes |
| Outline | 1.25:1 at 52% starting utilization | 272.70 x 218.16 um, 55.0% routed | same outline, 55.4% routed |
| TSV keep-out | 6% of the outline, centred, centre at a third of the height | 66.7 x 53.4 um, no cells, no M1-M5 wire | the same, no cells, no M1-M5 wire |
| Routing layers | M1-M7 signals, M8-M9 power | as specified, 0 router violations | as specified, 0 router violations |
| Static IR drop, per rail | at most 3% | worst rail 0.84% at 138.9 mW | worst rail 0.93% at 151.4 mW |
| SLVT share | at most 32% of cells | 11.5% | 12.8% |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers in the sampled windows, LVS clean | 0 judged markers in the sampled windows, LVS clean |
| Size | about 50,000 cells (corrected to about 33,000 by trial synthesis) | 33,264 synthesized, 44,956 placed | 33,332 synthesized, 46,827 placed (1,491 spares) |
| Function | per interface | eleven bench runs (1.1's ten and `rules`), also at gate level | twelve bench runs (1.4's eleven and `rules`), also at gate level |

## What is closed and what is open

Closed for releases 1.5 and 1.6: function against the reference model,
coverage and sign-off's mutants, gate-level runs on both netlists, timing in
both modes at every corner, power and IR drop on a busy engine, layout rules
in the sampled windows, LVS, crossings, scan (eight chains flushed),
equivalence of every netlist with the RTL, and layouts that repeat bit for
bit from an empty build folder. Each case of the run `rules` fails on the
RTL before the mends (`tests/rules_before_after.sh`) and on the final
netlists of 1.1 and 1.4 (`tests/rules_old_netlists.sh`), R32. Each change has
its review in `doc/design_review.rst` (SC for 1.1, FG for 1.2, SP for 1.3, MC
for 1.4, RF for the mends of 1.5 and 1.6), and the hand-made mutants of the
clear command are all caught (`tests/clear_mutants.sh`).

Releases 1.0 to 1.4 are no longer built here. Their layouts, the ECO of 1.1
(`flow/eco.tcl`, `scripts/eco_diff.py`, `eco/synth.sdc`,
`signoff/sce_eco.toml`) and the change in metal of 1.4 (`flow/metal_eco.tcl`,
`flow/settings_metal.tcl`, `flow/metal_paths.tcl`, `scripts/metal_map.py`,
`scripts/def_layers.py`, `tests/metal_eco_rewire.tcl`, `eco/metal_design.json`,
`signoff/sce_metal.toml`) build and run at commit `e58aaa1`, where `make
signoff` rebuilt all five bit for bit (R30, R31).

Open, one line each:

- The macros are the kit's fake SRAMs, so every figure that rests on them is an estimate.
- Sign-off DRC samples windows; six draws of 124 of 616 (R12) found nothing, with their overlap unmeasured.
- Glitch power is left out; the vectorless IR estimate (R23) stays under 3% only by its assumed activity.
- FF hold is +5.1 ps in 1.6 and +10.4 ps in 1.5, on scan inputs; a top must time hold across the boundary flat.
- No two-state simulation can show the split that RF-2 mends; a structural check of the netlists (`check-link-reset`) stands in for a run.
- Software cannot tell 1.5 from 1.1, or 1.6 from 1.4, by the registers: `ID` holds the same revision.
- The metal-only stage of 1.4 has no make rules for 1.6; a change in metal on 1.6 must bring them back from `e58aaa1`.
- `LANES` = 4 is simulated only in two short runs of the 1.0 RTL (R13), and the run `rules` only with eight lanes.
- Sign-off's mutants of 1.5 and 1.6 left no survivor (28 of 30 and 19 of 20 caught, the rest proved equivalent); three of the 1.0 RTL's draw survive (2, 25, 107), argued equivalent in the test plan.
- The sign-off RTL check rests 584 (1.5) and 582 (1.6) of 25,048 compare points on random cycles.
- West and north sequence numbers are 16 bits, so the north order must not fall 65,536 frames behind.
- The grade's port budgets ask the SoC's neighbours for 23 to 34 ps more; nothing outside the block checks them.
- The grade's clock tree and global route scripts (`flow/fast`) repeat most of 1.0's, so a fix goes into both; the scan enable repair of R32 is in 1.5's global route script only (1.6 passed without it).
- In 1.6, 7 of 135 register buses lack a complex spare per bit within 30 um, and 78 spare flops behind island buffers arrive 33 to 60 ps late at SS, as in 1.3 (R32).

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
| `make ci` | in six lanes side by side: the reference model's unit tests, the four-lane bench and the link reset check's bad input; sign-off `lock,design,bench` for the 1.0 RTL and its locked bench; sign-off `lock,design,bench,coverage,mutants` for 1.5; the 1.5 flow through global placement with its checks, the link reset check, equivalence of that netlist with the RTL, `signoff --early` on the placed DEF and the floorplan check; sign-off `lock,design,bench` for 1.6 and the hand-made mutants of the clear command; the 1.6 flow through the spare stage with its checks, the link reset check, `signoff --early`, the floorplan check and the spare check |
| `make r15-gds` | release 1.5: the 1.1 copy of the sources (`eco-sources`) through every stage of 1.0 to the routed, merged GDS in `build/r15` (any stage or check as `make r15-NAME`: `r15-reports`, `r15-own-checks`, `r15-timing-classes`, `r15-gate-skew`, `r15-ir-vectorless`) |
| `make r16-gds` | release 1.6: the 1.4 copy (`metal-sources`) through the grade's stages at 800 ps, with the spare stage between placement and the clock tree, in `build/r16` (`r16-reports`, `r16-own-checks` with the spare check, `r16-spare-clocks`, `r16-spare-picture`) |
| `make views` | the hand-off views of 1.5 and 1.6 (Liberty at 868 and 800 ps): GDS, LEF, Liberty, netlist, SPEF, SDC and the pin map, each checked against `doc/pin_map.csv`, and each FF timing model checked for fast clock-to-output against the SS one (`make r15-view-files` or `r16-view-files` for one) |
| `make signoff` | a clean rebuild of 1.5 and 1.6 in two lanes; each layout's sign-off run starts when its lane has built it, then the project's own checks on both; the DEF hash of each, and the peak memory of each run in `build/signoff/memory.txt` (`SIGNOFF_FLAGS=--record` renews the record) |
| `make r15-own-checks` | scan shift, reset X, the core reset's reach into the ring node, layout targets, SLVT share, fetch bound, frame cycles, size; for 1.6 (`r16-own-checks`) also the spare check |
| `tests/rules_before_after.sh` | the run `rules` on both copies: each case must fail with `tests/rules_faults.patch` applied and the run must pass without it |
| `tests/rules_old_netlists.sh OLD` | each case of `rules` at gate level on the final netlists of 1.1 and 1.4, built in a checkout of `e58aaa1` at OLD: each must fail |
| `tests/count_mutants.sh` | twelve hand-made mutants of the saturation count through the six runs that read it |
| `tests/clear_mutants.sh` | sixteen hand-made mutants of the clear command through `clear_counts`, `ring` and `resets` |
| `make bench-lanes4` | the testbench at `LANES` = 4 |
| `make model-tests` | unit tests of the reference model |
| `tests/run_bench.sh` | the nine bench runs of 1.0 in Verilator (`SOURCE_ROOT=build/eco/src` for the 1.1 copy, `build/metal/src` for the 1.4 copy, with the run names); `tests/run_bench.sh full_frame` the full frame |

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
| `eco/` | the patches that make the 1.1 copy of the sources (`rtl.patch`, `bench.patch`, `rules_bench.patch`) and the 1.4 copy (`metal_rtl.patch`, `metal_bench.patch`), the design files of 1.5 and 1.6 (`r15_design.json`, `r16_design.json`), and those of 1.1 and 1.4 with the ECO synthesis constraints, which run at `e58aaa1` |
| `constraints/` | SDC by mode: `func`, `shift`; the grade's in `constraints/fast`, ports by clock and interface |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, views and checks; the grade's own stages and settings in `flow/fast` and `flow/settings_fast.tcl`; the spare stage and plan settings (`flow/spare.tcl`, `flow/settings_spare.tcl`); timing by class and clock arrival by gate; the ECO stage of 1.1 and the metal-only stage of 1.4, which run at `e58aaa1` |
| `signoff/` | sign-off configurations of 1.5 (`sce_r15.toml`) and 1.6 (`sce_r16.toml`), of the 1.0 RTL (`sce.toml`, for its function checks), and of 1.1 and 1.4 (`sce_eco.toml`, `sce_metal.toml`, which run at `e58aaa1`); locked targets of both grades and pending items |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names a tool |
