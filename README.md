# Erythrite-GEMM

Erythrite-GEMM is the block-sparse expert GEMM engine of a training accelerator, hardened on ASAP7 at 800 MHz.
It builds the compressed-row list of a mixture-of-experts layer's token-to-expert routing from an assignment stream, walks that list in expert order or in token order, and multiplies each nonzero block's BF16 activations with its stationary weights on an 8 x 20 array of weight-stationary PEs (160 MACs a cycle, exact products, FP32 sums rounded once per row).
The engine is a hard macro of 16 identical hardened tiles, its own control and two 256 x 32 SRAMs, made to abut in rows of engines.

<img src="doc/images/gemm_engine.png" width="320" alt="Routed gemm_engine: 16 tiles in a 4 x 4 grid, SRAMs and control in the north strip">

## Release 1.1

Release 1.1 is commit dc1360f.
One `make signoff handoff RELEASE=1` from a clean clone of that commit rebuilt both levels from RTL to GDS, ended SIGNOFF PASS at `gemm_tile` and at `gemm_engine` under the release bars, passed every one of the project's own checks, and built and checked the hand-off views (`runs/2026-12-21_release_1.1.rst`).
The commits after it change only documents and run records.

Release 1.1 recovers the area and power that hold repair took in release 1.0, with the RTL and the testbenches unchanged.
Hold repair now pads only the ends that miss its margin, may use the kit's delay cells, and works to margins of 5 ps in the tile and 3 ps in the engine, and the tile's minimum input delay is 0 ps instead of -20 ps (`runs/2026-12-21_hold_repair_baseline.rst`).
The hold-repair cells of the whole engine fell from 23,522 to 5,103 (tile 1,268 to 285, engine's own logic 3,234 to 543), its placed cells from 291,003 to 273,560, and its power at TT from 126.5 to 123.1 mW.

Release 1.0 is commit 6ec663e (`runs/2026-12-21_release_1.0.rst`).
To rebuild it, check out 6ec663e in a clean clone and run the same command with an empty build folder; at that commit the command runs the view and clock-latency checks twice, once for `make signoff` and once for `make handoff`.

## Targets and results

Every figure below is from release 1.1's run, with release 1.0's in brackets where it differs.
Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV and extracted parasitics.
"Flat" figures time the engine and its 16 routed tiles as one netlist.

| Target | Required | Result |
|---|---|---|
| Sign-off, tile | SIGNOFF PASS, release bars | **PASS** (28 checks) |
| Sign-off, engine | SIGNOFF PASS, release bars | **PASS** (30 checks, the tile's run included) |
| Core clock, 800 MHz, setup | slack >= 0 | tile +62.8 ps, engine +140.8 ps, flat +55.9 ps (+65.0, +137.5, +58.6) |
| Fabric clock, 500 MHz, setup (flat) | slack >= 0 | +367.0 ps in `func`, +1,082.0 ps in `shift` (+355.7, +900.3) |
| Fabric clock, hold at FF (flat) | slack >= 0 | +6.7 ps in `func` and in `shift` (+9.7) |
| Core clock, hold at FF | slack >= 0 | tile +3.4 ps, engine +3.1 ps, flat +2.2 ps, tile to tile +19.5 ps in `func` and +36.1 ps in `shift` (+9.6, +8.5, +8.5, +54.2) |
| Hold-repair cells (the job's target: at most half of release 1.0's) | tile at most 634, engine's own at most 1,617 | tile 285, engine's own 543, whole engine 5,103 (1,268, 3,234, 23,522) |
| Sustained throughput, both walk orders | at least 90% of peak | 98.31% in each (engine testbench) |
| West pins to east pins | at most 3 cycles | 3 when no older beat waits in the engine (testbench check in the `small` and `random` runs); 4 in the sustained runs, whose first beats wait for the first weights |
| Operand return to weight register | at most 5 cycles | 4 (RTL assertion in every bench run) |
| Insertion delay, flat, SS | at most 595 ps | 385.1 ps (`core_clk`), 102.7 ps (`fabric_clk`) (372.0, 94.2) |
| Clock skew, flat, SS | at most 100 ps | 35.1 ps (`core_clk`), 2.0 ps (`fabric_clk`), tile clock pins within 13.8 ps at SS and 18.2 ps at FF (35.9, 2.7, 9.2, 11.8) |
| Timing views against routed timing | within 10 ps | tile 0.6 ps, engine 0.9 ps (worst of SS, TT and FF) |
| East pins at the offset and layer of west pins | all 131 pairs | pass, widths and the LEF included |
| Tile utilization | 58% | 58.0% at the floorplan, 59.7% after routing (63.9%) |
| Channels | at most 12 um | 11.970 um across, 11.994 um down |
| SLVT share | at most 28% | tile 10.8%, engine's own 1.7%, whole engine 9.9% (4.7%, 2.0%, 4.4%) |
| Static IR drop, VDD / VSS | tile 0.5%, engine 2.5%, 3% in all | tile 0.28% / 0.33%, engine 1.93% / 1.73%, together 2.21% / 2.06% (engine 2.06% / 1.73%) |
| Power, TT, sustained row walk | below release 1.0's (the job's target) | tile 6.45 mW, 26.2 uW of it leakage; engine 123.1 mW, its own cells' leakage 0.30 mW (6.63 mW, 22.4 uW; 126.5 mW, 0.30 mW) |
| Size | corrected plan about 292,000 placed cells | 16 x 15,544 + 24,856 = 273,560 placed cells (291,003) |
| Die | tile at most 3,548 um2, engine at most 96,037 um2 | tile 59.454 x 59.670 um, engine 286.848 x 334.800 um |

The drop figures assume the chip's bump grid at its worst phase against the engine, since abutted engines see every phase (the specification's Power section).
Sign-off's mutant and coverage figures at the release bars count each level's own testbench only: tile 28 of 30 and 17 of 20 control mutants, 96.0% of lines, engine 27 of 30 and 18 of 20, 99.2% of lines.

## Status

Closed: both levels sign off under the release bars from one clean rebuild, the views match routed timing at every corner, and the pin-offset and insertion-delay checks pass.
Release 1.1's own targets are met: hold-repair cells at 22% of release 1.0's in the tile and 17% in the engine's own logic, and power at TT below release 1.0's at both levels.
`signoff/pending` is empty, so it is not in the repository.

Release 1.1 changes no RTL and no testbench. The RTL was frozen at commit f2c0970 and changed once since, at commit 0133085, for review finding S6: a word that arrives after the list is full now sets `ERR_OVERFLOW` alone, as the interface specifies, and the `errors` bench run fails on the old RTL (`runs/2026-12-21_intake_error_flags.rst`).

What is open or weaker than planned:

- The design is much smaller than the first estimate of 465,000 cells, because the PE came out at about half the estimated size, even at the largest allowed PE_COLS. The plan was corrected from the first synthesis, and nothing was added to reach the estimate (`doc/spec.rst`, Levels).
- The four weight slices reach their tile rows through the middle vertical channel instead of over the tiles on M7, as the plan had it. Timing closes with margin, so this was left as the router chose.
- The SRAM macros have only a typical timing view, so their paths carry a 10% derate and their slack, power and drop are estimates. Each SRAM counts 1.5 mW on top of its Liberty power.
- Three of the tile's control mutants survive its testbench. They set a row 0 valid bit during a reset, which changes only sums that the interface leaves undefined. Two datapath mutants in the alignment and leading-zero logic survive both testbenches (`runs/2026-12-21_tile_release_bench.rst`).
- Every tile counts with the power of the tile testbench's workload run, which plays tile (1, 0). The tiles were not simulated one by one in the engine's power run.
- The worst bump phase was found on a reduced model of the grid that is not kept, and then confirmed by sign-off. The neighbouring engines' grids are not in the drop model (`runs/2026-12-21_ir_activity_and_bumps.rst`).
- The post-route ECO stage found nothing to fix in either release build. It was shown on a routed engine with 285 hold misses, which it cleared, but its setup, slew, capacitance and fanout repair have not met a real violation (`runs/2026-12-21_post_route_eco.rst`).
- Leakage rose while the rest of the power fell: 26.2 uW against 22.4 uW in the tile at TT (0.72 mW against 0.66 mW over the engine), and the tile now has 10.8% SLVT cells against 4.7%. Release 1.0's repair after the tree had swapped many cells to LVT on hold-failing paths, and 1.1's has fewer such paths; this reading of the logs is ours, since the router does not say why it swaps. The flow's own power-recovery step stops with two corners loaded and was not used (`runs/2026-12-21_release_1.1.rst`).
- The 16 tile clock pins now lie within 18.2 ps of each other at FF (13.8 ps at SS), against 11.8 ps (9.2 ps) in release 1.0 and the 20 ps that the latency check allows. The tile-to-tile hold in flat timing is +19.5 ps with that spread.
- Hold margins are smaller by design: +3.4 ps in the tile, +3.1 ps in the engine and +2.2 ps flat at FF, because the flow read hold within 0.2 ps of sign-off in release 1.0 and flat timing reads a tile's hold about 1 ps worse than the tile alone. There is less room than before for a chip-level effect that neither check sees.
- Most of the remaining hold-repair cells sit on the levels' inputs (239 of the tile's 285, 400 of the engine's 543), where the port budgets let an input change at the mean clock arrival. Hold repair also turned 54 of the tile's input buffers into delay cells, which are counted apart.
- The flow's port buffering leaves `east_act_ready` without a buffer, and the engine flow now adds and keeps one after the tree (`flow/common/port_buffers.tcl`); release 1.0 had one only because a later repair happened to buffer that net.
- No timing of two abutted engines has been run. The integration notes ask the chip team to time each abutted pair with the views.
- The pin-offset check reads the routed DEF and compares the LEF and the pin order with it. The views' commit stamp is that of the build that last changed their inputs.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, about 18 minutes: the model's tests, the script tests, the unit benches, the two-engine test, sign-off's lock, design, testbench, coverage and mutant groups at both levels, the tile through placement with its constraint, macro, supply, floorplan and scan checks, equivalence of the placed tile with the RTL, and sign-off's early run at both levels |
| `make signoff` | both levels from RTL to GDS through the post-route ECO stage, the whole sign-off at each level, and the project's own checks (`RELEASE=1` applies the release bars) |
| `make handoff` | the engine's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the pin order and a manifest in `build/gemm_engine/views`, then their checks |
| `make unit` | unit benches of the PE, the tile, the wrappers and the engine's control |
| `make chain` | two engines in a row, each reset alone and together |
| `make hold-cells` | the hold-repair cells of each routed level by what they sit on, with their area, sign-off's power for them, and the slack of their paths before and after repair (after `make signoff`) |

`.ci/run` installs what CI needs and runs `make ci`.
Build results go to `build/`, which is never committed.
The chip team's notes are in `doc/integration.rst`.

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), the installed `signoff` command, which is the project's sign-off, Verilator, KLayout, Python 3 with pytest, and the team's synthesis, place-and-route, simulation and equivalence tools.
`tools/README.rst` names those tools, their versions and which one runs each step.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), pipeline constants (`pipeline.rst`), the design review (`design_review.rst`) and the integration notes (`integration.rst`) |
| `rtl/` | the SystemVerilog, one module per file |
| `model/` | the bit-exact Python reference model and the generators of the test vectors |
| `tb/`, `tests/` | the engine testbench, the tile testbench, the two-engine bench, unit benches, and the vector cases in `tests/cases` |
| `constraints/` | the SDC of each level, for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, pins, power grid, scan, clock tree, routing, post-route ECO and view scripts of each level |
| `scripts/` | the project's own checks: flat timing, clock latency, Vt share, views against routed timing, scan shift, unknown outputs, pin offsets, the bump feed points, and the count of hold-repair cells by class (`make hold-cells`) |
| `signoff/` | sign-off's configuration of each level, the locked limits, and the list of open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
