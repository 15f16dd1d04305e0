# Erythrite-GEMM

Erythrite-GEMM is the block-sparse expert GEMM engine of a training accelerator, hardened on ASAP7 at 800 MHz.
It builds the compressed-row list of a mixture-of-experts layer's token-to-expert routing from an assignment stream, walks that list in expert order or in token order, and multiplies each nonzero block's BF16 activations with its stationary weights on an 8 x 20 array of weight-stationary PEs (160 MACs a cycle, exact products, FP32 sums rounded once per row).
The engine is a hard macro of 16 identical hardened tiles, its own control and two 256 x 32 SRAMs, made to abut in rows of engines.

<img src="doc/images/gemm_engine.png" width="320" alt="Routed gemm_engine: 16 tiles in a 4 x 4 grid, SRAMs and control in the north strip">

## Release 1.2

Release 1.2 is commit f545c79.
It adds `STATUS.ERR_RETURN`, a sticky flag for an operand return that reaches the engine with no request outstanding, and moves `ID` to 0x45524702 (`doc/interface.rst`, Stray operand returns).
The change was taken as an ECO on release 1.1's routed engine, the way a block takes a late change after hand-off: `rtl/`, the testbenches and the layout scripts are release 1.1's and stay as they are, and the change is a patch of the RTL and of the testbench and a script on the routed database, all in `eco/` (`eco/README.rst`).
The ECO added 34 logic cells, four of them registers, moved and removed no start cell but the fill under the new cells, and routed 102 nets again (88 that its script opened and 14 whose wires the router moved beside them), with the outline, pins and clock tree unchanged but for the four new clock sinks.

One `make signoff handoff RELEASE=1` from a clean clone of that commit rebuilt release 1.1's tile and engine from RTL to GDS, applied the ECO, ended SIGNOFF PASS at `gemm_tile`, `gemm_engine` and `gemm_engine_eco` under the release bars, passed every one of the project's own checks on both engines, and built and checked the hand-off views of both releases (`runs/2026-12-22_release_1.2.rst`).
The commits after it change only documents, run records, `eco/net_changes.py` with its test, which counted the rerouted nets for the run record, and the picture of the ECO's cells with its script and make target (`make eco-picture`); none of them changes what `make signoff` and `make handoff` build or check.

Release 1.1 is commit dc1360f (`runs/2026-12-21_release_1.1.rst`), which recovered the area and power that hold repair took in release 1.0. Release 1.0 is commit 6ec663e (`runs/2026-12-21_release_1.0.rst`).
To rebuild release 1.2, run that command in a clean clone of f545c79 with an empty build folder: it took 2 hours on 8 threads, and puts release 1.2's views in `build/eco/views`.
On the way it rebuilds release 1.1's databases in `build/gemm_engine`, with release 1.1's views in `build/gemm_engine/views`.
To rebuild release 1.1 or 1.0 on its own, check out its commit in a clean clone and run the same command with an empty build folder; at 1.0 the command runs the view and clock-latency checks twice.

## Targets and results

Every figure below is from release 1.2's run (`runs/2026-12-22_release_1.2.rst`), with release 1.1's in brackets where it differs.
The tile is release 1.1's, unchanged, so its figures are the same in both; the engine's are those of the engine as changed by the ECO.
Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV and extracted parasitics.
"Flat" figures time the engine and its 16 routed tiles as one netlist.

| Target | Required | Result |
|---|---|---|
| Sign-off, tile | SIGNOFF PASS, release bars | **PASS** (28 checks) |
| Sign-off, engine of release 1.1 | SIGNOFF PASS, release bars | **PASS** (30 checks, the tile's run included) |
| Sign-off, engine of release 1.2 | SIGNOFF PASS, release bars | **PASS** (31 checks, `frozen` and the ECO's goals among them) |
| ECO: logic cells added | at most 60 | 34, four of them registers |
| ECO: start cells moved or removed | none, but fill under new cells | none moved, none resized; 42 fill cells removed |
| ECO: nets routed again | at most 300 | 102, with no full reroute |
| ECO: LEF and pin order | equal to release 1.1's but for the version line | equal, 131 pin pairs |
| Core clock, 800 MHz, setup | slack >= 0 | tile +62.8 ps, engine +140.6 ps, flat +55.9 ps (engine +140.8) |
| Fabric clock, 500 MHz, setup (flat) | slack >= 0 | +302.8 ps in `func`, +1,069.3 ps in `shift` (+367.0, +1,082.0) |
| Fabric clock, hold at FF (flat) | slack >= 0 | +8.5 ps in `func` and in `shift` (+6.7) |
| Core clock, hold at FF | slack >= 0 | tile +3.4 ps, engine +3.1 ps, flat +2.2 ps, tile to tile +19.5 ps in `func` and +36.1 ps in `shift` |
| Sustained throughput, both walk orders | at least 90% of peak | 98.31% in each (engine testbench) |
| West pins to east pins | at most 3 cycles | 3 when no older beat waits in the engine (testbench check in the `small` and `random` runs); 4 in the sustained runs, whose first beats wait for the first weights |
| Operand return to weight register | at most 5 cycles | 4 (RTL assertion in every bench run) |
| Insertion delay, flat, SS | at most 595 ps | 385.1 ps (`core_clk`), 103.7 ps (`fabric_clk`) (`fabric_clk` 102.7) |
| Clock skew, flat, SS | at most 100 ps | 35.1 ps (`core_clk`), 3.0 ps (`fabric_clk`), tile clock pins within 13.8 ps at SS and 18.2 ps at FF (`fabric_clk` 2.0) |
| Timing views against routed timing | within 10 ps | tile 0.6 ps, engine 0.9 ps (worst of SS, TT and FF) |
| East pins at the offset and layer of west pins | all 131 pairs | pass, widths and the LEF included |
| Tile utilization | 58% | 58.0% at the floorplan, 59.7% after routing |
| Channels | at most 12 um | 11.970 um across, 11.994 um down |
| SLVT share | at most 28% | tile 10.8%, engine's own 1.7%, whole engine 9.9% |
| Static IR drop, VDD / VSS | tile 0.5%, engine 2.5%, 3% in all | tile 0.28% / 0.33%, engine 1.93% / 1.73%, together 2.21% / 2.06% |
| Power, TT, sustained row walk | no limit; reported | tile 6.45 mW, 26.2 uW of it leakage; engine 123.07 mW, its own cells' leakage 0.30 mW (123.06 mW) |
| Size | corrected plan about 292,000 placed cells | 16 x 15,544 + 24,890 = 273,594 placed cells (273,560) |
| Die | tile at most 3,548 um2, engine at most 96,037 um2 | tile 59.454 x 59.670 um, engine 286.848 x 334.800 um |

The drop figures assume the chip's bump grid at its worst phase against the engine, since abutted engines see every phase (the specification's Power section).
Sign-off's mutant and coverage figures at the release bars count each level's own testbench only: tile 28 of 30 and 17 of 20 control mutants, 96.0% of lines; engine 27 of 30 and 18 of 20, 99.2% of lines, in release 1.1 and in release 1.2 alike.
Release 1.1's own target, hold-repair cells at most half of release 1.0's, was met there (tile 285, engine's own 543, whole engine 5,103, against 1,268, 3,234 and 23,522), and the ECO added none.

## Status

Closed: release 1.1's tile and engine and release 1.2's changed engine sign off under the release bars from one clean rebuild, the views of both releases match routed timing at every corner, and the pin-offset and insertion-delay checks pass on both.
The ECO's own targets are met: 34 logic cells added, no start cell moved, resized or removed but fill, 102 nets routed again, and the outline, pins, LEF and pin order unchanged.
`signoff/pending` is empty, so it is not in the repository.

`rtl/`, `tb/` and the layout scripts are release 1.1's and stay so, because make rebuilds release 1.1's databases from them as the ECO's starting point.
Release 1.2's RTL and testbench are those files with `eco/rtl.patch` and `eco/bench.patch` applied, which make does in `build/eco/src`.
Release 1.1 changed no RTL and no testbench. The RTL was frozen at commit f2c0970 and changed once before release 1.0, at commit 0133085, for review finding S6 (`runs/2026-12-21_intake_error_flags.rst`).

What is open or weaker than planned:

- Release 1.2 changes the scan chains: the flag and the held word's new bit sit in chains 6 and 7, each right after the register it is loaded like, so chain 6 now arrives at `scan_out[6]` true and chain 7 inverted, the other way round from release 1.1, and chains 6, 7 and 8 are one, one and two registers longer. Scan patterns of release 1.1 do not fit release 1.2 (`doc/integration.rst`, Scan).
- The ECO took 64.2 ps off the flat `fabric_clk` setup slack in `func` (367.0 to 302.8 ps): the worst path, from `ahb_hsize[1]`, now ends through the OR gate that patches the new `ID` into `HRDATA` bit 1. In `shift` it took 12.7 ps (1,082.0 to 1,069.3 ps) off the bound from the core's reset synchronizer into the fabric, whose net now also drives one of the flag's inverters, which also cost `op_req_valid` 12.3 ps of output setup in sign-off (+190.4 to +178.1 ps). Every one of these keeps over 170 ps.
- The `latency` and `stray` runs of release 1.2's testbench each play several parts, one after another with both resets between them, because sign-off takes at most twelve runs; a part can be run alone (`tb/README.rst` as patched). Sign-off's gate-level group runs them on the ECO's synthesized and final netlists, from three random register states and from all ones; they were not run in the four-state simulator, in which release 1.1's runs had also passed on its netlist from unknown register states.
- A stray return between the `CTRL` write's address phase and the third `core_clk` edge after it completes may or may not show in `ERR_RETURN` (review finding E3); the testbench sends none there.
- The layout picture above is release 1.1's: the ECO's 34 cells do not show at its scale. `eco/README.rst` shows them highlighted in the changed engine.
- The design is much smaller than the first estimate of 465,000 cells, because the PE came out at about half the estimated size, even at the largest allowed PE_COLS. The plan was corrected from the first synthesis, and nothing was added to reach the estimate (`doc/spec.rst`, Levels).
- The four weight slices reach their tile rows through the middle vertical channel instead of over the tiles on M7, as the plan had it. Timing closes with margin, so this was left as the router chose.
- The SRAM macros have only a typical timing view, so their paths carry a 10% derate and their slack, power and drop are estimates. Each SRAM counts 1.5 mW on top of its Liberty power.
- Three of the tile's control mutants survive its testbench. They set a row 0 valid bit during a reset, which changes only sums that the interface leaves undefined. Two datapath mutants in the alignment and leading-zero logic survive both testbenches (`runs/2026-12-21_tile_release_bench.rst`); the same five engine mutants survive in release 1.2.
- Every tile counts with the power of the tile testbench's workload run, which plays tile (1, 0). The tiles were not simulated one by one in the engine's power run.
- The worst bump phase was found on a reduced model of the grid that is not kept, and then confirmed by sign-off. The neighbouring engines' grids are not in the drop model (`runs/2026-12-21_ir_activity_and_bumps.rst`).
- The post-route ECO stage of the layout flow found nothing to fix in either release build of 1.1. It was shown on a routed engine with 285 hold misses, which it cleared, but its setup, slew, capacitance and fanout repair have not met a real violation (`runs/2026-12-21_post_route_eco.rst`).
- Leakage rose in release 1.1 while the rest of the power fell: 26.2 uW against 22.4 uW in the tile at TT, with 10.8% SLVT cells against 4.7% (`runs/2026-12-21_release_1.1.rst`). The flow's own power-recovery step stops with two corners loaded and was not used.
- The 16 tile clock pins lie within 18.2 ps of each other at FF (13.8 ps at SS), against the 20 ps that the latency check allows. The tile-to-tile hold in flat timing is +19.5 ps with that spread.
- Hold margins are small by design: +3.4 ps in the tile, +3.1 ps in the engine and +2.2 ps flat at FF, because the flow read hold within 0.2 ps of sign-off in release 1.0 and flat timing reads a tile's hold about 1 ps worse than the tile alone. There is little room for a chip-level effect that neither check sees.
- Most of the remaining hold-repair cells sit on the levels' inputs (239 of the tile's 285, 400 of the engine's 543), where the port budgets let an input change at the mean clock arrival.
- The flow's port buffering leaves `east_act_ready` without a buffer, and the engine flow adds and keeps one after the tree (`flow/common/port_buffers.tcl`).
- CI took 971 s and 1,137 s in its two runs after release 1.2 was added to it, so it has only 1 to 4 minutes in hand against its 20-minute limit.
- No timing of two abutted engines has been run. The integration notes ask the chip team to time each abutted pair with the views.
- The pin-offset check reads the routed DEF and compares the LEF and the pin order with it. The views' commit stamp is that of the build that last changed their inputs.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing, 16 to 19 minutes (`runs/runs.rst`), against a limit of 20: the model's tests, the script tests, the unit benches, the two-engine test, sign-off's lock, design, testbench, coverage and mutant groups at both levels, sign-off's lock, design and testbench groups on release 1.2's configuration with the patches applied, the tile through placement with its constraint, macro, supply, floorplan and scan checks, equivalence of the placed tile with the RTL, and sign-off's early run at both levels |
| `make signoff` | release 1.1's tile and engine from RTL to GDS through the post-route ECO stage and the whole sign-off of each, then release 1.2's ECO on that engine and its whole sign-off, and the project's own checks on both engines (`RELEASE=1` applies the release bars) |
| `make handoff` | the engine's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, the pin order and a manifest, for release 1.2 in `build/eco/views` and for release 1.1 in `build/gemm_engine/views`, then their checks, and release 1.2's LEF and pin order against release 1.1's |
| `make unit` | unit benches of the PE, the tile, the wrappers and the engine's control |
| `make chain` | two engines in a row, each reset alone and together |
| `make eco-layout`, `eco-equiv`, `eco-checks`, `eco-bench` | release 1.2's ECO alone on a built release 1.1 engine, its equivalence with the patched RTL, the own checks on it, and the patched testbench's runs in Verilator (`eco/README.rst`) |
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
| `rtl/` | the SystemVerilog of release 1.1, one module per file |
| `eco/` | release 1.2's ECO: the patches of the RTL and the testbench, the script on the routed engine, and its make targets |
| `model/` | the bit-exact Python reference model and the generators of the test vectors |
| `tb/`, `tests/` | the engine testbench of release 1.1, the tile testbench, the two-engine bench, unit benches, and the vector cases in `tests/cases` |
| `constraints/` | the SDC of each level, for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, pins, power grid, scan, clock tree, routing, post-route ECO and view scripts of each level |
| `scripts/` | the project's own checks: flat timing, clock latency, Vt share, views against routed timing, scan shift, unknown outputs, pin offsets, the bump feed points, and the count of hold-repair cells by class (`make hold-cells`) |
| `signoff/` | sign-off's configuration of each level and of release 1.2's changed engine, the locked limits, and the list of open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
