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

<img src="doc/layout_metal.png" alt="Routed layout of release 1.4" width="360">

**Status: release 1.4, SIGNOFF PASS with its release bars.** The
current release of each grade is 1.1 at 1.152 GHz (commit `d4bab30`) and
1.4 at 1.25 GHz (commit `d54c4c5`). Release 1.4 is release 1.3 with a clear
command for the two saturating counts and a revision field in `ID`, made in
the metal layers alone from 1.3's spare cells, with no cell added, removed,
resized or moved (R28). `make signoff` rebuilt 1.0 to 1.3 from an empty
build folder bit for bit, built 1.4 from 1.3's routed database, passed
every own check on all five layouts and gave SIGNOFF PASS with `--record`
on all five (R30, at `ead4472`, which adds only records and documents to
`d54c4c5`; R29 at `d54c4c5` had signed off 1.4, 1.3 and 1.1).
`signoff run signoff/sce_metal.toml --release` passed with nothing open on
R29's build (R30). The pending list is empty. The releases, their figures and
their runs are in `doc/release.rst`; the project's tools are listed in
`tools/README.rst`.

## Targets

The SRAMs have typical-only timing views (derated 10%) and no power model
beyond the specified estimates, so timing, power and IR figures that involve
them are estimates. Where the 1.25 GHz grade's target differs from the
specification's, the grade's is given with the figure.

| Target | Specification | 1.1, 1.152 GHz (`d4bab30`, R17) | 1.4, 1.25 GHz (`d54c4c5`, R29, R30) |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 26 ps | 868 ps | slack +31.5 ps (TT +157.1, FF +208.3) | 800 ps: slack +9.9 ps (TT +120.0, FF +179.2) |
| Hold at SS and FF, 8 ps | slack >= 0 | SS +19.6 ps, FF +6.0 ps | SS +51.2 ps, FF +14.2 ps |
| Ring clock and scan shift | 10 ns | shift setup +616.3 ps at SS, hold +6.0 ps at FF | shift setup +510.7 ps at SS, hold +14.2 ps at FF |
| Port budgets west / north / east / ring | 304 / 434 / 347 ps / 4.0 ns | met, port skew 26.9 ps | 281 / 400 / 320 ps / 4.0 ns: met, port skew 13.3 ps |
| Throughput, cycles between pair results | 4,800 | 4,800 | 4,800 |
| Cycles per complex frame | at most 11,525,000 | 11,521,002 | 11,520,950 |
| Coefficient fetch, ring index to lane operand | at most 4 cycles, every bank | 4 edges for all 8 banks and 8 lanes | 4 edges for all 8 banks and 8 lanes |
| Outline | 1.25:1 at 52% starting utilization | 272.70 x 218.16 um, 55.0% routed | same outline, 55.7% routed |
| TSV keep-out | 6% of the outline, centred, centre at a third of the height | 66.7 x 53.4 um, no cells, no M1-M5 wire | the same, no cells, no M1-M5 wire |
| Routing layers | M1-M7 signals, M8-M9 power | as specified, 0 router violations | as specified, 0 router violations; V7 to M9 as in 1.3 |
| Static IR drop, per rail | at most 3% | VDD 0.81%, VSS 0.85% at 139.0 mW | worst rail 1.08% at 151.5 mW |
| SLVT share | at most 32% of cells | 11.0% | 8.6% |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers in the sampled windows, LVS clean | 0 judged markers in the sampled windows, LVS clean |
| Size | about 50,000 cells (corrected to about 33,000 by trial synthesis) | 33,188 synthesized, 45,057 placed | 33,130 synthesized, 49,043 placed (1,516 spares, 23 of them in use) |
| Function | per interface | ten bench runs against the model (`SAT_COUNT` added) | eleven bench runs (`CLEAR_COUNTS` and `ID` revision added), also at gate level on both netlists |

Release 1.1's figures are those of R17, repeated by R21, R22, R27, R29 and R30.
The figures of 1.0, 1.2 and 1.3 are in `doc/release.rst`, with 1.4's beside
them.

## What is closed and what is open

Closed, for all five releases: function against the reference model (1.0:
nine bench runs; 1.1 to 1.3: ten; 1.4: eleven), coverage and sign-off's
mutants, gate-level runs on every netlist, timing in both modes at every
corner, power and IR drop on a busy engine, layout rules in the sampled
windows, LVS, scan (eight chains flushed), equivalence of every netlist with
the RTL, and layouts that repeat bit for bit from an empty build folder. Each
change has its review in `doc/design_review.rst` (SC for 1.1, FG for 1.2,
SP for 1.3, MC for 1.4), each serious row covered by a run or a check, and
hand-made mutants of each change of function are all caught
(`tests/count_mutants.sh`, `tests/clear_mutants.sh`).

Open, one line each:

- The macros are the kit's fake SRAMs, so every figure that rests on them is an estimate.
- Sign-off DRC samples windows; six draws of 124 of 616 (R12) found nothing, with their overlap unmeasured.
- Glitch power is left out; the vectorless IR estimate (R23) stays under 3% only by its assumed activity.
- FF hold is +6.0 ps in 1.1 on a scan input; a top must time hold across the boundary flat.
- `LANES` = 4 is simulated only in two short runs of the 1.0 RTL (R13).
- Three sign-off mutants survive (2, 25, 107), argued equivalent in the test plan.
- The sign-off RTL check rests about 580 of 25,000 compare points on random cycles.
- West and north sequence numbers are 16 bits, so the north order must not fall 65,536 frames behind.
- The grade's port budgets ask the SoC's neighbours for 23 to 34 ps more; nothing outside the block checks them.
- The grade's accumulator clocks in lanes 0, 1, 2 and 7 come 8 to 30 ps late (R20), unbalanced.
- The grade's clock tree and global route scripts (`flow/fast`) repeat most of 1.0's, so a fix goes into both.
- In 1.3, 7 of 135 register buses lack a complex spare per bit within 30 um, and 8% of lane ends have no slack for one.
- In 1.3, 84 spare flops behind island clock buffers arrive 34 to 55 ps late at SS (R24).
- 1.4 took 11 of its 23 spares as buffers beside far taps, so 276 registers lost a free BUFx2 within 30 um (R28).
- 1.4's longest new connection is 59.5 um, driven by such a buffer, beyond the 30 um reach of the plan (R28).
- 1.4 changes M1 to M7; only V7 to M9 are held, because the router reroutes a touched net whole (R28).
- The mapping script needs vectors near the change to catch a rare difference; only the equivalence checks prove it (MC-1).
- The clock tree's mean arrival moved by up to 36 ps between trial layouts (R24), and the reset bound with it.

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
| `make ci` | in seven lanes side by side: the reference model's unit tests and the four-lane bench; sign-off `lock,design,bench,mutants,coverage` for 1.0, and for 1.1 (`signoff/sce_eco.toml`, on the patched copy); the 1.0 flow through global placement with its checks, equivalence of that netlist with the RTL, `signoff --early` on the placed DEF and the floorplan check; for the 1.25 GHz grade and for release 1.3, sign-off `lock,design`, the flow through placement (1.3 with its spare stage) with the checks, `signoff --early` and the floorplan check, and the spare check on 1.3's placed layout (their bench is that of 1.1); for release 1.4, sign-off `lock,design,bench` on its patched copy and the hand-made mutants of the change |
| `make gds` | every stage of release 1.0 to the routed, merged GDS |
| `make eco-gds` | release 1.1: the patched copy of the sources, its synthesis and difference, the ECO on the routed 1.0 database, its GDS (`eco-reports`, `eco-own-checks` for its timing and own checks) |
| `make fast-gds` | release 1.2, the 1.25 GHz grade: synthesis of the patched copy at 800 ps and every stage to GDS in `build/fast` (any stage or check as `make fast-NAME`: `fast-reports`, `fast-own-checks`, `fast-timing-classes`, `fast-gate-skew`) |
| `make spare-gds` | release 1.3: the grade's stages with the spare stage between placement and the clock tree, in `build/spare` (`spare-reports`, `spare-own-checks` with the spare check, `spare-timing-classes`, and `spare-clocks` for the spare flops' clock arrival) |
| `make metal-eco` | release 1.4: the 1.4 copy of the sources (`metal-sources`), its synthesis (`metal-synth`), the edit list of `scripts/metal_map.py` (`metal-edits`) and the change in metal only on the routed 1.3 database, in `build/metal` (`metal-gds`, `metal-reports`, `metal-own-checks`, `metal-equivalence`, `metal-layers`, `metal-picture`; `METAL_EDITS=FILE` runs another edit list) |
| `make views` | the hand-off views of release 1.1 from the ECO database and of releases 1.2, 1.3 and 1.4 (Liberty at 800 ps): GDS, LEF, Liberty, netlist, SPEF, SDC and the pin map, each checked against `doc/pin_map.csv`, and each FF timing model checked for fast clock-to-output against the SS one (`VIEW_BUILD=build/sce` for 1.0 alone; `make fast-views`, `spare-views` or `metal-views` for one) |
| `make ir-vectorless` | a vectorless IR-drop estimate of the 1.0 layout beside sign-off's (`make fast-ir-vectorless` for the grade; R23) |
| `make gap` | the 1.1 layout timed with the grade's constraints, by class (R19) |
| `make signoff` | a clean rebuild of 1.0 and its ECO in one lane and of the grade, 1.3 and 1.4 in another; each layout's sign-off run starts when its lane has built it, at most three at a time, then the project's own checks on all five layouts; the DEF hash of each, and the peak memory of each run in `build/signoff/memory.txt` (`SIGNOFF_FLAGS=--record` renews the record) |
| `make own-checks` | scan shift, reset X, layout targets, SLVT share, fetch bound, frame cycles, size; for releases 1.3 and 1.4 also the spare check (1.4 with the spares that it took) |
| `tests/count_mutants.sh` | twelve hand-made mutants of the saturation count through the six runs that read it |
| `tests/clear_mutants.sh` | sixteen hand-made mutants of the 1.4 change through `clear_counts`, `ring` and `resets` |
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
| `eco/` | release 1.1: the RTL and bench patches, the design file of the patched copy, the ECO synthesis constraints; release 1.4: its RTL and bench patches and design file (`metal_*`) |
| `fast/` | releases 1.2 and 1.3: the design file of the 1.25 GHz grade (the 1.1 copy at 0.8 ns) |
| `constraints/` | SDC by mode: `func`, `shift`; the grade's in `constraints/fast`, ports by clock and interface |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, the ECO stage and its netlist difference, views and checks; the grade's own stages and settings in `flow/fast` and `flow/settings_fast.tcl`; the spare stage and plan settings of 1.3 (`flow/spare.tcl`, `flow/settings_spare.tcl`) and the metal-only stage of 1.4 (`flow/metal_eco.tcl`, `flow/settings_metal.tcl`, `scripts/metal_map.py`); timing by class and clock arrival by gate |
| `signoff/` | sign-off configurations of 1.0 (`sce.toml`), 1.1 (`sce_eco.toml`), 1.2 (`sce_fast.toml`), 1.3 (`sce_spare.toml`) and 1.4 (`sce_metal.toml`), locked targets of both grades and pending items |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names a tool |
