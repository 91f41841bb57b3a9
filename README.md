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

![Routed layout of release 1.3, the 1.25 GHz grade with spare cells](doc/layout_spare.png)

**Status: release 1.3, SIGNOFF PASS.** Release 1.3 (commit `db45939`) is
the 1.25 GHz grade of release 1.2 with 1,516 spare cells in its base layers,
so that a later fix can be made in the metal layers alone, with a stage for
such a change that was tried on its layout (R26). Release 1.2 (commit
`67adfcc`) is the 1.25 GHz grade: the function of release 1.1 built anew for
an 800 ps core clock, in the outline, keep-out and pins of 1.0 and 1.1.
Release 1.1 (commit `d4bab30`) is release 1.0 (commit `43ecd45`) with one
more read-only register, `SAT_COUNT` at 0x000C, made as a functional ECO on
the routed 1.0 database (R16). `make signoff` at `db45939` rebuilt 1.0, the
1.1 ECO and the grade from an empty build folder bit for bit, built 1.3 from
synthesis to GDS, and gave SIGNOFF PASS and passed every own check on all
four layouts (R27); the release bars then passed on 1.3, and `make views`
wrote the views with the pin map unchanged. The pending list is empty. The release note is `doc/release.rst`, and the project's tools
are listed in `tools/README.rst`.

## Targets

Release 1.1's figures come from R17 unless the row names another run of the
runs table under `runs/`; release 1.0's are given where they differ, from
R14 (R17, R21, R22 and R27 repeated both). Release 1.2's come from R21, at
commit `d8841a0`, and R22 and R27 repeated every one; where its target
differs from the specification's, the target is given with the figure.
Release 1.3's come from R27, at commit `db45939`, and its targets are those
of 1.2. The
SRAMs have typical-only timing views (derated 10%) and no power model beyond
the specified estimates, so timing, power and IR figures that involve them
are estimates.

| Target | Specification | Release 1.1 (`d4bab30`) | Release 1.0 (`43ecd45`) where it differs | Release 1.2, 1.25 GHz (`67adfcc`) | Release 1.3, spares (`db45939`) | Run |
|---|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 26 ps | 868 ps (800 ps in 1.2 and 1.3) | slack +31.5 ps (TT +157.1, FF +208.3) | +30.7 ps (TT +156.0) | 800 ps: slack +20.8 ps (TT +131.2, FF +183.3) | 800 ps: slack +10.2 ps (TT +143.5, FF +191.6) | R17, R14, R21, R27 |
| Hold at SS and FF, 8 ps | slack >= 0 | SS +19.6 ps, FF +6.0 ps | SS +18.4, FF +5.8 | SS +35.9 ps, FF +15.2 ps | SS +51.2 ps, FF +14.3 ps | R17, R14, R21, R27 |
| Ring clock and scan shift | 10 ns | shift setup +616.3 ps at SS, hold +6.0 ps at FF | +627.2, +5.8 | shift setup +542.5 ps at SS, hold +15.2 ps at FF | shift setup +510.6 ps at SS, hold +14.3 ps at FF | R17, R14, R21, R27 |
| Port budgets west / north / east / ring | 304 / 434 / 347 ps / 4.0 ns | met (sign-off `sdc`, `slack`), port skew 26.9 ps | 21.6 ps | 281 / 400 / 320 ps / 4.0 ns: met, port skew 13.1 ps | as 1.2: met, port skew 13.0 ps | R17, R14, R21, R27 |
| Throughput, cycles between pair results | 4,800 | 4,800 |  | 4,800 | 4,800 | bench `workload`, R17, R21, R27 |
| Cycles per complex frame | at most 11,525,000 | 11,521,002 |  | 11,520,950 (9.22 ms at 800 ps) | 11,520,950 (9.22 ms at 800 ps) | full-frame run, R17, R21, R27 |
| Coefficient fetch, ring index to lane operand | at most 4 cycles, every bank | 4 edges for all 8 banks and 8 lanes |  | 4 edges for all 8 banks and 8 lanes | 4 edges for all 8 banks and 8 lanes | own check `fetch`, R17, R21, R27 |
| Outline | 1.25:1 at 52% starting utilization | 272.70 x 218.16 um, 55.0% routed | 54.9% | same outline, 55.3% routed | same outline, 55.7% routed | R17, R21, R27 |
| TSV keep-out | 6% of the outline, centred, centre at a third of the height | 66.7 x 53.4 um, no cells, no M1-M5 wire |  | the same keep-out, no cells, no M1-M5 wire | the same keep-out, no cells, no M1-M5 wire | own check `layout`, R17, R21, R27 |
| Routing layers | M1-M7 signals, M8-M9 power | as specified, 0 router violations |  | as specified, 0 router violations | as specified, 0 router violations | R17, R21, R27 |
| Static IR drop, per rail | at most 3% | VDD 0.81%, VSS 0.85% on the busy workload (139.0 mW) | same drop at 138.8 mW | VDD 0.89%, VSS 0.91% at 151.1 mW (macros at 1250/1152) | VDD 1.08%, VSS 0.92% at 151.5 mW | R17, R14, R21, R27 |
| SLVT share | at most 32% of cells | 11.0% | 10.8% | 10.3% | 8.6% | own check `vt`, R17, R21, R27 |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers in the sampled windows, LVS clean | 0 judged markers in six draws, LVS clean | 0 judged markers in the sampled windows, LVS clean | 0 judged markers in the sampled windows, LVS clean | R17, R12, R21, R27 |
| Size | about 50,000 cells (corrected to about 33,000 by trial synthesis) | 33,188 in the patched netlist, 45,057 placed | 32,664 synthesized, 44,497 placed | 33,687 synthesized, 47,130 placed | 33,687 synthesized, 49,043 placed (1,516 spares) | R01, R17, R21, R27 |
| `SAT_COUNT` (release 1.1) | per interface, Registers | ten bench runs pass against the model, twelve hand-made mutants caught | absent (0x000C answers BAD_ADDRESS) | as 1.1: ten bench runs pass at 0.8 ns | as 1.1 (same RTL and bench) | R17, R21, test plan |
| ECO (release 1.1) | no 1.0 cell moved, ports, pins, outline and clock tree kept | 0 moved, 842 added (743 by the synthesis difference), 282 swept, 2,030 nets rerouted |  | n/a, built anew; pins as `doc/pin_map.csv` | 1,516 spare cells; a metal-only trial kept the frozen table | R16, R17, R21, R26 |
| `LANES` = 4 | 45 frames/s, every other frame discarded | walk and frame-discard rule pass in RTL simulation (1.0 RTL) |  | not built | not built | R13 |

## What is closed and what is open

Closed, for all four releases: function against the reference model (1.0:
nine bench runs; 1.1, 1.2 and 1.3: ten, with the saturation count; coverage 99.6%
of lines and 99.0% of branches, 28 of 30 and 19 of 20 mutants caught,
gate-level runs on every netlist), timing in both modes at every corner,
power and IR drop on a busy engine, layout rules in the sampled windows, LVS,
scan (eight chains flushed), equivalence of every netlist with the RTL, and
layouts that repeat bit for bit from an empty build folder (R11, R17, R21).
For release 1.1 also: the review of the change (SC-1 to SC-14, all but SC-9
covered by a run), twelve hand-made mutants of the count caught, and the
ECO's `[frozen]` table met against the routed 1.0 database. For release 1.2
also: the class table of the gap on the 1.1 layout (R19), the review of the
grade's plan (FG-1 to FG-13 in the design review, each with its run), and
the pin map of its views equal to that of 1.0 and 1.1. For release 1.3: the
spare plan and its review (SP-1 to SP-15, each serious row covered by a run
or check), the whole sign-off and every own check with the spare check on
the routed layout (R27), the pin map of its views, and a trial of the
metal-only stage whose frozen table held (R26).

Open, and listed so that nobody mistakes them for checks that passed:

- The macros are the kit's fake SRAMs: their timing is typical-only, their
  power is an estimate, and DRC and LVS stop at their boundary. Every figure
  that rests on them is an estimate until real memories replace them.
- The sign-off DRC deck samples windows. Six draws of 124 of the 616
  windows (R09's and five more, R12) found nothing, but their overlap was
  not measured, so part of the die may never have been judged, and no
  whole-die deck run was made.
- Power comes from a simulation without cell delays, so glitch power is left
  out. A vectorless estimate on the routed layouts (R23: every input toggling
  0.1 times a cycle, about eight times the busy workload's logic power) gives
  1.62% (VDD) and 2.00% (VSS) in 1.0 and 1.1, and 2.16% and 2.32% in the
  1.25 GHz grade, under the 3% limit. Its activity is a convention, and the
  resistance of M8 and M9, which the kit leaves out, moves it most. R05's
  placement-stage estimate of 3.1% and 3.9% came from a script that was not
  kept; R23 replaces it.
- FF hold closes with +6.0 ps in release 1.1 (+5.8 ps in 1.0) on a scan
  input (`scan_in[3]` to its chain's first flop), against an external
  minimum delay of 0. In 1.0 the least FF hold
  slack inside the block is +16.8 ps, into an estimate SRAM, and +24.6 ps
  between registers (R14). Flat timing at a top has been seen to lose 4 to
  6 ps of hold against a block timed alone, so the top must time hold
  across the boundary flat.
- `LANES` = 4 is simulated only in two short runs of the 1.0 RTL (R13); a
  whole four-lane frame, the correction pass at four lanes and the count's
  review row SC-9 (every other frame publishes 0) are not.
- Sign-off's mutation draw put no mutant into the count's lines; the twelve
  hand-made mutants of `tests/count_mutants.sh` stand in for it.
- The ECO's timing repair and legalisation were judged on the flow's own
  estimates (R16) and then by sign-off (R17). Releases 1.0 to 1.2 have no
  spare cells, so a later change to them needs the same ECO stage again;
  release 1.3 has them.
- The metal-only stage of release 1.3 has been tried only with a rewiring
  that changes no function (R26). No functional fix has been mapped onto the
  spares, timed or signed off, and the mapping is by hand or by a script yet
  to be written.
- In release 1.3, 7 of the 135 register buses of 16 bits and more (four lane
  buses, three of the frame's source-slice buses) do not find an AO21, OA21
  or AO22 of their own for every bit within 30 um, and 8% of the lane ends
  and 2% of the port ends have too little setup slack even for a spare 10 um
  away (R24). The spare flops are RVT with only QN and stand outside the
  chains. The pool is 3.1% of the placed cells, at the top of the usual
  range.
- In release 1.3 the 84 spare flops behind island clock buffers arrive 34 to
  55 ps after their leaf's registers at SS (17 to 27 ps at FF), which a fix
  that uses one must time; the other 76 arrive with their leaf (R24 G).
- `make signoff` runs the four sign-off runs side by side (without
  `--record`); in R27 they took the machine to within 2 GB of its 47 GB. On
  a smaller machine, `SIGNOFF_FLAGS=--record` runs them in turn.
- The clock tree's mean arrival moved by up to 36 ps between trial layouts
  that differed only slightly in placement (R24), and the reset bound, which
  counts from it, with it. Release 1.3 keeps +52.6 ps there against 1.2's
  +74.9 ps on the flow's extraction.
- West and north sequence numbers are 16 bits: the north order must not
  fall 65,536 frames behind (specification, Frame flow).
- Three mutants survive (2, 25, 107). The test plan argues that each is
  equivalent under legal use; 25 shows only past the 65,536-frame limit.
- The sign-off RTL check rests 581 of 24,895 compare points (582 of 25,045
  in 1.1, 581 of 25,045 in 1.2) on random cycles rather than a proof.
- In the 1.25 GHz grade the accumulator clocks of lanes 0, 1, 2 and 7 come 8
  to 30 ps after their front clocks, because the subtree behind the
  accumulator gate is one buffer level deeper (R20). It costs hold cells on
  the short product-to-accumulator paths; the subtrees were not balanced.
- The grade's port budgets ask the SoC's neighbours to deliver 23 to 34 ps
  sooner than at 1.152 GHz (integration notes); nothing outside the block
  has been checked against them.
- The grade's clock tree and global route scripts (`flow/fast`) repeat most
  of the 1.0 scripts, which stay unchanged for 1.0 and 1.1, so a fix to one
  must be made in both. Release 1.3 runs the grade's scripts, with no third
  copy.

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
| `make ci` | in six lanes side by side: the reference model's unit tests and the four-lane bench; sign-off `lock,design,bench,mutants,coverage` for 1.0, and for 1.1 (`signoff/sce_eco.toml`, on the patched copy); the 1.0 flow through global placement with its checks, equivalence of that netlist with the RTL, `signoff --early` on the placed DEF and the floorplan check; for the 1.25 GHz grade and for release 1.3, sign-off `lock,design`, the flow through placement (1.3 with its spare stage) with the checks, `signoff --early` and the floorplan check, and the spare check on 1.3's placed layout (their bench is that of 1.1) |
| `make gds` | every stage of release 1.0 to the routed, merged GDS |
| `make eco-gds` | release 1.1: the patched copy of the sources, its synthesis and difference, the ECO on the routed 1.0 database, its GDS (`eco-reports`, `eco-own-checks` for its timing and own checks) |
| `make fast-gds` | release 1.2, the 1.25 GHz grade: synthesis of the patched copy at 800 ps and every stage to GDS in `build/fast` (any stage or check as `make fast-NAME`: `fast-reports`, `fast-own-checks`, `fast-timing-classes`, `fast-gate-skew`) |
| `make spare-gds` | release 1.3: the grade's stages with the spare stage between placement and the clock tree, in `build/spare` (`spare-reports`, `spare-own-checks` with the spare check, `spare-timing-classes`, and `spare-clocks` for the spare flops' clock arrival) |
| `make metal-eco METAL_EDITS=FILE` | a change in metal only on the routed 1.3 database from an edit list, in `build/metal` (`metal-gds`, `metal-reports`; `signoff/sce_metal_trial.toml` is the configuration of the trial with `tests/metal_eco_rewire.tcl`, R26) |
| `make views` | the hand-off views of release 1.1 from the ECO database and of releases 1.2 and 1.3 from the grades' (Liberty at 800 ps): GDS, LEF, Liberty, netlist, SPEF, SDC and the pin map, each checked against `doc/pin_map.csv` (`VIEW_BUILD=build/sce` for 1.0 alone; `make fast-views` or `spare-views` for one grade) |
| `make ir-vectorless` | a vectorless IR-drop estimate of the 1.0 layout beside sign-off's (`make fast-ir-vectorless` for the grade; R23) |
| `make gap` | the 1.1 layout timed with the grade's constraints, by class (R19) |
| `make signoff` | a clean rebuild of 1.0 to GDS and its ECO beside the two grades, then the whole sign-off run and the project's own checks on all four layouts, with the DEF hash of each (with `SIGNOFF_FLAGS=--record` the four runs go one at a time) |
| `make own-checks` | scan shift, reset X, layout targets, SLVT share, fetch bound, frame cycles, size; for release 1.3 also the spare check |
| `tests/count_mutants.sh` | twelve hand-made mutants of the saturation count through the six runs that read it |
| `make bench-lanes4` | the testbench at `LANES` = 4 |
| `make model-tests` | unit tests of the reference model |
| `tests/run_bench.sh` | the nine bench runs of 1.0 in Verilator (`SOURCE_ROOT=build/eco/src` for the 1.1 copy); `tests/run_bench.sh full_frame` the full frame |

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
| `eco/` | release 1.1: the RTL and bench patches, the design file of the patched copy, the ECO synthesis constraints |
| `fast/` | releases 1.2 and 1.3: the design file of the 1.25 GHz grade (the 1.1 copy at 0.8 ns) |
| `constraints/` | SDC by mode: `func`, `shift`; the grade's in `constraints/fast`, ports by clock and interface |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, the ECO stage and its netlist difference, views and checks; the grade's own stages and settings in `flow/fast` and `flow/settings_fast.tcl`; the spare stage and plan settings of 1.3 (`flow/spare.tcl`, `flow/settings_spare.tcl`) and the metal-only stage (`flow/metal_eco.tcl`); timing by class and clock arrival by gate |
| `signoff/` | sign-off configurations of 1.0 (`sce.toml`), 1.1 (`sce_eco.toml`), 1.2 (`sce_fast.toml`), 1.3 (`sce_spare.toml`) and the metal-only trial (`sce_metal_trial.toml`), locked targets of both grades and pending items |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names a tool |
