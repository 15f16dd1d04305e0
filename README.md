# Erythrite-GEMM

Erythrite-GEMM is the block-sparse expert GEMM engine of a training accelerator, hardened on ASAP7 at 800 MHz.
It builds the compressed-row list of a mixture-of-experts layer's token-to-expert routing from an assignment stream, walks that list in expert order or in token order, and multiplies each nonzero block's BF16 activations with its stationary weights on an 8 x 20 array of weight-stationary PEs (160 MACs a cycle, exact products, FP32 sums rounded once per row).
The engine is a hard macro of 16 identical hardened tiles, its own control and two 256 x 32 SRAMs, made to abut in rows of engines.

<img src="doc/images/gemm_engine.png" width="320" alt="Routed gemm_engine: 16 tiles in a 4 x 4 grid, SRAMs and control in the north strip">

## Release 1.0

Release 1.0 is commit 6ec663e.
One `make signoff handoff RELEASE=1` from a clean clone of that commit rebuilt both levels from RTL to GDS, ended SIGNOFF PASS at `gemm_tile` and at `gemm_engine` under the release bars, passed every one of the project's own checks, and built and checked the hand-off views (`runs/2026-12-21_release_1.0.rst`).
The commits after it change only documents and run records.

## Targets and results

Every figure below is from that release run.
Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV and extracted parasitics.
"Flat" figures time the engine and its 16 routed tiles as one netlist.

| Target | Required | Result |
|---|---|---|
| Sign-off, tile | SIGNOFF PASS, release bars | **PASS** (28 checks) |
| Sign-off, engine | SIGNOFF PASS, release bars | **PASS** (30 checks, the tile's run included) |
| Core clock, 800 MHz, setup | slack >= 0 | tile +65.0 ps, engine +137.5 ps, flat +58.6 ps |
| Fabric clock, 500 MHz, setup (flat) | slack >= 0 | +355.7 ps in `func`, +900.3 ps in `shift` |
| Fabric clock, hold at FF (flat) | slack >= 0 | +9.7 ps in `func` and in `shift` |
| Core clock, hold at FF | slack >= 0 | tile +9.6 ps, engine +8.5 ps, flat +8.5 ps, tile to tile +54.2 ps |
| Sustained throughput, both walk orders | at least 90% of peak | 98.31% in each (engine testbench) |
| West pins to east pins | at most 3 cycles | 3 when no older beat waits in the engine (testbench check in the `small` and `random` runs); 4 in the sustained runs, whose first beats wait for the first weights |
| Operand return to weight register | at most 5 cycles | 4 (RTL assertion in every bench run) |
| Insertion delay, flat, SS | at most 595 ps | 372.0 ps (`core_clk`), 94.2 ps (`fabric_clk`) |
| Clock skew, flat, SS | at most 100 ps | 35.9 ps (`core_clk`), 2.7 ps (`fabric_clk`), tile clock pins within 9.2 ps |
| Timing views against routed timing | within 10 ps | tile 0.5 ps, engine 0.8 ps (worst of SS, TT and FF) |
| East pins at the offset and layer of west pins | all 131 pairs | pass, widths and the LEF included |
| Tile utilization | 58% | 58.0% at the floorplan, 63.9% after routing |
| Channels | at most 12 um | 11.970 um across, 11.994 um down |
| SLVT share | at most 28% | tile 4.7%, engine's own 2.0%, whole engine 4.4% |
| Static IR drop, VDD / VSS | tile 0.5%, engine 2.5%, 3% in all | tile 0.28% / 0.34%, engine 2.06% / 1.73%, together 2.34% / 2.07% |
| Power, TT, sustained row walk | | tile 6.63 mW, engine 126.5 mW |
| Size | corrected plan about 292,000 placed cells | 16 x 16,472 + 27,451 = 291,003 placed cells |
| Die | tile at most 3,548 um2, engine at most 96,037 um2 | tile 59.454 x 59.670 um, engine 286.848 x 334.800 um |

The drop figures assume the chip's bump grid at its worst phase against the engine, since abutted engines see every phase (the specification's Power section).
Sign-off's mutant and coverage figures at the release bars count each level's own testbench only: tile 28 of 30 and 17 of 20 control mutants, 96.0% of lines, engine 27 of 30 and 18 of 20, 99.2% of lines.

## Status

Closed: both levels sign off under the release bars from one clean rebuild, the views match routed timing at every corner, and the pin-offset and insertion-delay checks pass.
`signoff/pending` is empty, so it is not in the repository.

The RTL was frozen at commit f2c0970 and changed once since, at commit 0133085, for review finding S6: a word that arrives after the list is full now sets `ERR_OVERFLOW` alone, as the interface specifies, and the `errors` bench run fails on the old RTL (`runs/2026-12-21_intake_error_flags.rst`).

What is open or weaker than planned:

- The design is much smaller than the first estimate of 465,000 cells, because the PE came out at about half the estimated size, even at the largest allowed PE_COLS. The plan was corrected from the first synthesis, and nothing was added to reach the estimate (`doc/spec.rst`, Levels).
- The four weight slices reach their tile rows through the middle vertical channel instead of over the tiles on M7, as the plan had it. Timing closes with margin, so this was left as the router chose.
- The SRAM macros have only a typical timing view, so their paths carry a 10% derate and their slack, power and drop are estimates. Each SRAM counts 1.5 mW on top of its Liberty power.
- Three of the tile's control mutants survive its testbench. They set a row 0 valid bit during a reset, which changes only sums that the interface leaves undefined. Two datapath mutants in the alignment and leading-zero logic survive both testbenches (`runs/2026-12-21_tile_release_bench.rst`).
- Every tile counts with the power of the tile testbench's workload run, which plays tile (1, 0). The tiles were not simulated one by one in the engine's power run.
- The worst bump phase was found on a reduced model of the grid that is not kept, and then confirmed by sign-off. The neighbouring engines' grids are not in the drop model (`runs/2026-12-21_ir_activity_and_bumps.rst`).
- The post-route ECO stage found nothing to fix in the release build. It was shown on a routed engine with 285 hold misses, which it cleared, but its setup, slew, capacitance and fanout repair have not met a real violation (`runs/2026-12-21_post_route_eco.rst`).
- Hold repair added about 1,300 buffers in the tile and 3,200 in the engine (release build), nearly all on short scan hops, because the flow leaves `scan_en` free so that shift paths get hold repair.
- No timing of two abutted engines has been run. The integration notes ask the chip team to time each abutted pair with the views.
- The pin-offset check reads the routed DEF and compares the LEF and the pin order with it. The views' commit stamp is that of the build that last changed their inputs.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, about 17 minutes: the model's tests, the unit benches, the two-engine test, sign-off's lock, design, testbench, coverage and mutant groups at both levels, the tile through placement with its constraint, macro, supply, floorplan and scan checks, equivalence of the placed tile with the RTL, and sign-off's early run at both levels |
| `make signoff` | both levels from RTL to GDS through the post-route ECO stage, the whole sign-off at each level, and the project's own checks (`RELEASE=1` applies the release bars) |
| `make handoff` | the engine's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the pin order and a manifest in `build/gemm_engine/views`, then their checks |
| `make unit` | unit benches of the PE, the tile, the wrappers and the engine's control |
| `make chain` | two engines in a row, each reset alone and together |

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
| `scripts/` | the project's own checks: flat timing, clock latency, Vt share, views against routed timing, scan shift, unknown outputs, pin offsets, and the bump feed points |
| `signoff/` | sign-off's configuration of each level, the locked limits, and the list of open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
