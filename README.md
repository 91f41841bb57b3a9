# Kelibia-SCE: scatter-correction engine

`sce` removes lens stray light from the complex frames of a stacked 640 x 480
indirect time-of-flight sensor. It bins each first-pass frame 8 x 8 into an
80 x 60 source grid, convolves the grid with a spatially variant ring kernel
(4 x 4 field zones by 128 rings, eight MAC lanes fed by a coefficient
crossbar from eight kernel banks), and subtracts the bilinearly upsampled
estimate from the same frame when the SoC's DMA returns it. It is one flat
ASAP7 block at 1.152 GHz with 17 SRAM macros, floorplanned around its
coefficient crossbar above the pixel die's TSV field.

![Routed layout](doc/layout.png)

**Status: SIGNOFF PASS.** The whole sign-off run R09 passed all 29
applicable checks on the layout that `make signoff` rebuilt from an empty
build folder, and the project's own checks passed on the same build (R08).
The pending list is empty. The planned size of the sign-off size bar
is 100,000 cells, twice the first estimate of about 50,000 (specification,
Planned size).

## Targets

Figures name the run that made them, as listed in the runs table under `runs/`. The SRAMs have
typical-only timing views (derated 10%) and no power model beyond the
specified estimates, so timing, power and IR figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 26 ps | 868 ps | slack +30.7 ps (TT +156.0, FF +208.3) | R09 |
| Hold at SS and FF, 8 ps | slack >= 0 | SS +18.4 ps, FF +5.8 ps | R09 |
| Ring clock and scan shift | 10 ns | shift setup +627.2 ps at SS, hold +5.8 ps at FF | R09 |
| Port budgets west / north / east / ring | 304 / 434 / 347 ps / 4.0 ns | met (sign-off `sdc`, `slack`), port skew 22 ps | R09 |
| Throughput, cycles between pair results | 4,800 | 4,800 | bench `workload`, R09 |
| Cycles per complex frame | at most 11,525,000 | 11,521,025 | full-frame run, R08 |
| Coefficient fetch, ring index to lane operand | at most 4 cycles, every bank | 4 edges for all 8 banks and 8 lanes | own check `fetch`, R08 |
| Outline | 1.25:1 at 52% starting utilization | 272.70 x 218.16 um, 53.8% placed, 54.9% routed | R03, R09 |
| TSV keep-out | 6% of the outline, centred, centre at a third of the height | 66.7 x 53.4 um, no cells, no M1-M5 wire | own check `layout`, R08 |
| Routing layers | M1-M7 signals, M8-M9 power | as specified, 0 router violations | R09 |
| Static IR drop, per rail | at most 3% | 0.84% on the workload (vectorless estimate 3.9% beside the keep-out) | R09, R05 |
| SLVT share | at most 32% of cells | 10.8% | own check `vt`, R08 |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers (124 of 616 windows sampled), LVS clean | R09 |
| Size | about 50,000 cells | 32,681 synthesized, 44,497 placed | R01, R09 |

## Known limits

- The sign-off DRC deck samples 124 of the die's 616 windows; other draws
  (`--seed`) have not been run.
- The sign-off workload keeps the MAC lanes nearly idle. A vectorless
  estimate with every lane busy gives 3.1% (VDD) and 3.9% (VSS) of drop in
  the rows beside the keep-out, where no bump may sit (R05).
- The bench builds `LANES` = 8 only, so the LANES = 4 frame-discard rule is
  checked in the reference model, not in RTL simulation.
- West and north sequence numbers are 16 bits: the north order must not
  fall 65,536 frames behind (specification, Frame flow).
- Three mutants survive because no output can show them (see the test plan),
  and the sign-off RTL check rests 581 of 24,895 compare points on random
  cycles rather than a proof.
- The nine bench runs take 19 to 24 s together in sign-off, against its
  40 s limit.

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
| `make ci` | the reference model's unit tests; sign-off `lock,design,bench,mutants,coverage`; the flow through global placement with its checks; equivalence of that netlist with the RTL; `signoff --early` on the placed DEF; the floorplan check |
| `make gds` | every stage to the routed, merged GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's own checks |
| `make own-checks` | scan shift, reset X, layout targets, SLVT share, fetch bound, frame cycles, size |
| `tests/run_bench.sh` | the nine bench runs in Verilator; `tests/run_bench.sh full_frame` the full frame |
| `python3 tests/test_model.py` | unit tests of the reference model |

`build/` holds everything generated. Make it a link to a scratch folder
before the first run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, test plan |
| `rtl/`, `sim/` | RTL, one module per file; behavioural models of the macros and the clock-gate cell |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | testbench, case generator and cases, model unit tests |
| `constraints/` | SDC by mode: `func`, `shift` |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and checks |
| `signoff/` | sign-off configuration, locked targets and pending items |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names a tool |
