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

<img src="doc/layout_r18.png" alt="Routed layout of release 1.8" width="360">

**Status: releases 1.7 and 1.8, SIGNOFF PASS with their release bars.** The
current release of each grade is 1.7 at 1.152 GHz and 1.8 at 1.25 GHz, both
at commit `500abbf`. They are releases 1.5 and 1.6 with reset synchronizers
of two chains, so that every register of a domain takes a reset at the same
clock edge however near an edge the reset asserts (design review, RF-8 to
RF-10), laid out anew from synthesis: 1.7 with the stages of 1.0, 1.8 with
those of the grade and its spare cells. Each passed sign-off with `--record`
and with `--release` (R33). The pending list is empty. The releases, their
figures and their runs are in `doc/release.rst`; the project's tools are
listed in `tools/README.rst`.

## Targets

The SRAMs have typical-only timing views (derated 10%) and no power model
beyond the specified estimates, so timing, power and IR figures that involve
them are estimates. Where the 1.25 GHz grade's target differs from the
specification's, the grade's is given with the figure. Figures are sign-off's
of R33.

| Target | Specification | 1.7, 1.152 GHz | 1.8, 1.25 GHz |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 26 ps | 868 ps | slack +42.1 ps (TT +155.9, FF +203.3) | 800 ps: slack +21.7 ps (TT +146.4, FF +196.9) |
| Hold at SS and FF, 8 ps | slack >= 0 | SS +40.2 ps, FF +14.1 ps | SS +29.6 ps, FF +12.0 ps |
| Ring clock and scan shift | 10 ns | shift setup +575.4 ps at SS, hold +14.1 ps at FF | shift setup +573.5 ps at SS, hold +12.0 ps at FF |
| Port budgets west / north / east / ring | 304 / 434 / 347 ps / 4.0 ns | met, port skew 15.8 ps | 281 / 400 / 320 ps / 4.0 ns: met, port skew 12.7 ps |
| Throughput, cycles between pair results | 4,800 | 4,800 | 4,800 |
| Cycles per complex frame | at most 11,525,000 | 11,521,002 | 11,520,950 |
| Coefficient fetch, ring index to lane operand | at most 4 cycles, every bank | 4 edges for all 8 banks and 8 lanes | 4 edges for all 8 banks and 8 lanes |
| Outline | 1.25:1 at 52% starting utilization | 272.70 x 218.16 um, 55.0% routed | same outline, 55.4% routed |
| TSV keep-out | 6% of the outline, centred, centre at a third of the height | 66.7 x 53.4 um, no cells, no M1-M5 wire | the same, no cells, no M1-M5 wire |
| Routing layers | M1-M7 signals, M8-M9 power | as specified, 0 router violations | as specified, 0 router violations |
| Static IR drop, per rail | at most 3% | worst rail 0.88% at 139.1 mW | worst rail 0.92% at 151.4 mW |
| SLVT share | at most 32% of cells | 11.1% | 12.2% |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers in the sampled windows, LVS clean | 0 judged markers in the sampled windows, LVS clean |
| Size | about 50,000 cells (corrected to about 33,000 by trial synthesis) | 33,671 synthesized, 44,681 placed | 33,239 synthesized, 47,053 placed (1,531 spares) |
| Function | per interface | eleven bench runs (1.1's ten and `rules`), also at gate level | twelve bench runs (1.4's eleven and `rules`), also at gate level |

## What is closed and what is open

Closed for releases 1.7 and 1.8: function against the reference model,
coverage and sign-off's mutants, gate-level runs on both netlists, timing in
both modes at every corner, power and IR drop on a busy engine, layout rules
in the sampled windows, LVS, crossings, scan (eight chains flushed),
equivalence of every netlist with the RTL, and layouts that repeat bit for
bit from an empty build folder. The first four cases of the run `rules` fail
on the RTL before the mends of 1.5 and 1.6 (`tests/rules_before_after.sh`)
and on the final netlists of 1.1 and 1.4 (`tests/rules_old_netlists.sh`),
R32. The fifth, `ring_reset_split`, fails on a split model of the RTL of 1.5
and 1.6 and passes on that of 1.7 and 1.8 (`tests/ring_reset_split.sh`), and
the reset structure check (`check-link-reset`) fails on the netlists of 1.5
and 1.6 and passes on those of 1.7 and 1.8, R33. Each change has its review
in `doc/design_review.rst` (SC for 1.1, FG for 1.2, SP for 1.3, MC for 1.4,
RF for the mends of 1.5 to 1.8), and the hand-made mutants of the clear
command are all caught (`tests/clear_mutants.sh`).

Releases 1.0 to 1.4 are no longer built here. Their layouts, the ECO of 1.1
(`flow/eco.tcl`, `scripts/eco_diff.py`, `eco/synth.sdc`,
`signoff/sce_eco.toml`) and the change in metal of 1.4 (`flow/metal_eco.tcl`,
`flow/settings_metal.tcl`, `flow/metal_paths.tcl`, `scripts/metal_map.py`,
`scripts/def_layers.py`, `tests/metal_eco_rewire.tcl`, `eco/metal_design.json`,
`signoff/sce_metal.toml`) build and run at commit `e58aaa1`, where `make
signoff` rebuilt all five bit for bit (R30, R31). Releases 1.5 and 1.6 build at commit
`e826fb2` (`make r15-gds`, `make r16-gds`, levels `signoff/sce_r15.toml` and
`signoff/sce_r16.toml`), where they passed sign-off (R32).

Open, one line each:

- The macros are the kit's fake SRAMs, so every figure that rests on them is an estimate.
- Sign-off DRC samples windows; six draws of 124 of 616 (R12) found nothing, with their overlap unmeasured.
- Glitch power is left out; the vectorless IR estimate (R23) stays under 3% only by its assumed activity.
- FF hold is +12.0 ps in 1.8 and +14.1 ps in 1.7, on scan inputs; a top must time hold across the boundary flat.
- No two-state simulation shows a split of a reset at an edge by itself: the core reset's (RF-2) and the core's and ring side's (RF-9) rest on a structural check of the netlists (`check-link-reset`), and only the link's reset has a split model (`ring_reset_split`, a 40 ps skew to two loads).
- Software cannot tell 1.7 from 1.5 or 1.1, or 1.8 from 1.6 or 1.4, by the registers: `ID` holds the same revision.
- The metal-only stage of 1.4 has no make rules for 1.8; a change in metal on 1.8 must bring them back from `e58aaa1`.
- `LANES` = 4 is simulated only in two short runs of the 1.0 RTL (R13), and the run `rules` only with eight lanes; the eight-edge bound of an access cut by a ring reset is read from the RTL, not measured.
- Sign-off's mutants of 1.7 and 1.8 left no survivor (28 of 30 and 19 of 20 caught, the rest proved equivalent); three of the 1.0 RTL's draw survive (2, 25, 107), argued equivalent in the test plan.
- The sign-off RTL check rests 583 of 25,060 compare points on random cycles in both 1.7 and 1.8.
- West and north sequence numbers are 16 bits, so the north order must not fall 65,536 frames behind.
- The grade's port budgets ask the SoC's neighbours for 23 to 34 ps more; nothing outside the block checks them.
- The grade's clock tree and global route scripts (`flow/fast`) repeat most of 1.0's, so a fix goes into both; the scan enable repair of R32 is in the global route script of 1.7 only (1.8 passed without it).
- In 1.8, 10 of 135 register buses lack a complex spare per bit within 30 um (7 in 1.6), and 78 spare flops behind island buffers arrive 32 to 59 ps late at SS (R33).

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
| `make ci` | in six lanes side by side: the reference model's unit tests, the four-lane bench and the link reset check's bad input; sign-off `lock,design,bench` for the 1.0 RTL and its locked bench; sign-off `lock,design,bench,coverage,mutants` for 1.7; the 1.7 flow through global placement with its checks, the link reset check, equivalence of that netlist with the RTL, `signoff --early` on the placed DEF and the floorplan check; sign-off `lock,design,bench` for 1.8 and the hand-made mutants of the clear command; the 1.8 flow through the spare stage with its checks, the link reset check, `signoff --early`, the floorplan check and the spare check |
| `make r17-gds` | release 1.7: the 1.1 copy of the sources (`eco-sources`) through every stage of 1.0 to the routed, merged GDS in `build/r17` (any stage or check as `make r17-NAME`: `r17-reports`, `r17-own-checks`, `r17-timing-classes`, `r17-gate-skew`, `r17-ir-vectorless`) |
| `make r18-gds` | release 1.8: the 1.4 copy (`metal-sources`) through the grade's stages at 800 ps, with the spare stage between placement and the clock tree, in `build/r18` (`r18-reports`, `r18-own-checks` with the spare check, `r18-spare-clocks`, `r18-spare-picture`) |
| `make views` | the hand-off views of 1.7 and 1.8 (Liberty at 868 and 800 ps): GDS, LEF, Liberty, netlist, SPEF, SDC and the pin map, each checked against `doc/pin_map.csv`, and each FF timing model checked for fast clock-to-output against the SS one (`make r17-view-files` or `r18-view-files` for one) |
| `make signoff` | a clean rebuild of 1.7 and 1.8 in two lanes; each layout's sign-off run starts when its lane has built it, then the project's own checks on both; the DEF hash of each, and the peak memory of each run in `build/signoff/memory.txt` (`SIGNOFF_FLAGS=--record` renews the record) |
| `make r17-own-checks` | scan shift, reset X, the reach of every reset synchronizer's asynchronous outputs, layout targets, SLVT share, fetch bound, frame cycles, size; for 1.8 (`r18-own-checks`) also the spare check |
| `tests/rules_before_after.sh` | the run `rules` on both copies: each of the first four cases must fail with `tests/rules_faults.patch` applied and the run must pass without it |
| `tests/ring_reset_split.sh` | the case `ring_reset_split` on split models of both copies (`tests/split_model.py`): it must pass as they are, fail with `tests/split_faults.patch` (with and without assertions), and pass with that patch and no model |
| `tests/rules_old_netlists.sh OLD` | each of the first four cases of `rules` at gate level on the final netlists of 1.1 and 1.4, built in a checkout of `e58aaa1` at OLD: each must fail |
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
| `tb/`, `tests/` | testbench, case generator and cases, model unit tests, test scripts and their bad inputs |
| `eco/` | the patches that make the 1.1 copy of the sources (`rtl.patch`, `bench.patch`, `rules_bench.patch`) and the 1.4 copy (`metal_rtl.patch`, `metal_bench.patch`), the design files of 1.7 and 1.8 (`r17_design.json`, `r18_design.json`), and those of 1.1 and 1.4 with the ECO synthesis constraints, which run at `e58aaa1` |
| `constraints/` | SDC by mode: `func`, `shift`; the grade's in `constraints/fast`, ports by clock and interface |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, views and checks; the grade's own stages and settings in `flow/fast` and `flow/settings_fast.tcl`; the spare stage and plan settings (`flow/spare.tcl`, `flow/settings_spare.tcl`); timing by class and clock arrival by gate; the ECO stage of 1.1 and the metal-only stage of 1.4, which run at `e58aaa1` |
| `signoff/` | sign-off configurations of 1.7 (`sce_r17.toml`) and 1.8 (`sce_r18.toml`), of the 1.0 RTL (`sce.toml`, for its function checks), and of 1.1 and 1.4 (`sce_eco.toml`, `sce_metal.toml`, which run at `e58aaa1`); locked targets of both grades and pending items |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names a tool |
