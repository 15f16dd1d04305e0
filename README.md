# Erythrite-GEMM

Erythrite-GEMM is the block-sparse expert GEMM engine of a training accelerator, hardened on ASAP7 at 800 MHz, with a 900 MHz speed grade of the same layout.
It builds the compressed-row list of a mixture-of-experts layer's token-to-expert routing from an assignment stream, walks that list in expert order or in token order, and multiplies each nonzero block's BF16 activations with its stationary weights on an 8 x 20 array of weight-stationary PEs (160 MACs a cycle, exact products, FP32 sums rounded once per row).
The engine is a hard macro of 16 identical hardened tiles, its own control and two 256 x 32 SRAMs, made to abut in rows of engines.

<img src="doc/images/gemm_engine.png" width="320" alt="Routed gemm_engine of release 1.3: 16 tiles in a 4 x 4 grid, SRAMs and control in the north strip">

## Release 1.3

Release 1.3 is commit 0a0e075, with the run record `runs/2026-12-22_release_1.3.rst`.
It folds release 1.2's change into the RTL, so that `rtl/` is release 1.1's RTL with release 1.2's patch applied (`STATUS.ERR_RETURN` and `ID` 0x45524702), and adds a 900 MHz speed grade of the same engine.
A speed grade is a bin of one design: the tile and the engine each have one layout, closed at a `core_clk` period of 1.111 ns and signed off under the 800 MHz grade's limits (`gemm_tile`, `gemm_engine`, the product of record) and under the 900 MHz grade's (`gemm_tile_900`, `gemm_engine_900`).
The chip team gets one GDS, LEF, netlist, SPEF and set of Liberty views, with an SDC for each mode and grade; the LEF and pin order equal release 1.2's apart from the version line, and the tile keeps its outline and pin plan.

The layout closed at 1.111 ns at the first attempt, by its cause: release 1.2's tile missed 1.111 ns by 84.9 ps in all three stages of every PE, because synthesis had built its adders for 1.25 ns (a ripple of 20 full adders in the product exponent among them).
The tile is now synthesized at 1.111 ns aiming at 92% of the period, with a lower price on SLVT leakage, and its floorplan keeps the released outline instead of sizing the core from the netlist (`runs/2026-12-22_tile_900_synthesis.rst`).
No RTL changed for timing, no useful skew was taken between tiles, and the engine's own synthesis and layout settings are release 1.2's.

One `make signoff handoff RELEASE=1` from a clean clone of commit 0a0e075, with an empty build folder, built both levels from RTL to GDS, ended SIGNOFF PASS at all four configurations under the release bars, passed every one of the project's own checks at both grades, and built and checked the hand-off views.
The same command at commit e79e243, on a newly set-up machine, gave the same sign-off record and the same own-check figures (`runs/2026-12-22_rebuild_1.3.rst`); the two-engine abutment check was first run on that rebuild's views (`runs/2026-12-22_abutment_timing.rst`).

Earlier releases, each rebuilt by the same command in a clean clone of its commit with an empty build folder:

- Release 1.2 is commit f545c79 (`runs/2026-12-22_release_1.2.rst`): `STATUS.ERR_RETURN` and the new `ID` as an ECO on release 1.1's routed engine, with the ECO's patches and script in `eco/` at that commit. Its run took 2 hours and puts its views in `build/eco/views`.
- Release 1.1 is commit dc1360f (`runs/2026-12-21_release_1.1.rst`), which recovered the area and power that hold repair took in release 1.0.
- Release 1.0 is commit 6ec663e (`runs/2026-12-21_release_1.0.rst`); at 1.0 the command runs the view and clock-latency checks twice.

## Targets and results

Every figure below is from release 1.3's run (`runs/2026-12-22_release_1.3.rst`); release 1.2's, at 800 MHz, follows in brackets.
Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV and extracted parasitics.
"Flat" figures time the engine and its 16 routed tiles as one netlist.
Where a cell gives two figures as "A / B", A is the 800 MHz grade's and B the 900 MHz grade's.

| Target | Required | Result |
|---|---|---|
| Sign-off, tile, 800 MHz and 900 MHz | SIGNOFF PASS, release bars | **PASS** / **PASS** (28 checks each) |
| Sign-off, engine, 800 MHz and 900 MHz | SIGNOFF PASS, release bars | **PASS** / **PASS** (30 checks each, the tile run of the same grade included) |
| Core clock setup, `func` | slack >= 0 at 1.25 / 1.111 ns | tile +232.0 / +93.0 ps (+62.8), engine +172.0 / +33.0 ps (+140.6), flat +151.6 / +12.6 ps (+55.9) |
| Core clock output setup, engine | slack >= 0 | +233.3 / +94.3 ps (+178.1) |
| Core clock hold at FF | slack >= 0 | tile +2.2 ps (+3.4), engine +0.2 ps (+3.1), flat +1.7 ps (+2.2), tile to tile +38.9 ps in `func` and +52.0 ps in `shift` (+19.5, +36.1) |
| Fabric clock, 500 MHz (flat) | slack >= 0 | setup +346.9 ps in `func` at both grades (+302.8), hold +7.3 ps at FF (+8.5) |
| Crossing and `core_rst_n` bounds | one functional `core_clk` period of the grade | 1,250 / 1,111 ps in both modes; flat `shift` setup, set by them, +855.0 / +716.0 ps |
| Sustained throughput, both walk orders | at least 90% of peak | 98.31% in each at both grades (engine testbench) |
| West pins to east pins | at most 3 cycles | 3 when no older beat waits in the engine (testbench check in the `small` and `random` runs); 4 in the sustained runs, whose first beats wait for the first weights |
| Operand return to weight register | at most 5 cycles | 4 (RTL assertion in every bench run) |
| Insertion delay, flat, SS | at most 595 ps | 372.9 ps (`core_clk`), 82.3 ps (`fabric_clk`) (385.1, 103.7) |
| Clock skew, flat, SS | at most 100 ps | 40.7 ps (`core_clk`), 5.7 ps (`fabric_clk`), tile clock pins within 4.3 ps at SS and 9.2 ps at FF, against 20 ps (35.1, 3.0; 13.8 and 18.2) |
| Timing views against routed timing | within 10 ps at SS, TT, FF | tile 0.6 ps, engine 0.8 ps at each grade (0.6, 0.9) |
| LEF and pin order | equal to release 1.2's but for the version line | equal; 131 pin pairs at the offset and layer of their partners |
| Tile outline | release 1.2's, 59.454 x 59.670 um | the same; the netlist with its scan flops fills 61.0% of the core (58.0%) |
| Channels | at most 12 um | 11.970 um across, 11.994 um down |
| SLVT share | at most 28% | tile 14.1%, engine's own 1.8%, whole engine 13.1% (10.8%, 1.7%, 9.9%) |
| Static IR drop, VDD / VSS | tile 0.5%, engine 2.5%, 3% in all | 800 MHz: tile 0.32% / 0.34%, engine 1.95% / 1.73%; 900 MHz: tile 0.36% / 0.38%, engine 2.19% / 1.86%, together 2.55% / 2.24% (1.93% / 1.73%) |
| Power, TT, sustained row walk | no limit; reported | tile 6.67 / 7.50 mW (6.45), engine 126.5 / 141.6 mW (123.1) |
| Leakage, TT | no limit; reported | tile 33.4 uW (26.2), engine's own cells 0.30 mW (0.30), the same at both grades |
| Hold-repair cells | reported against release 1.1's | tile 233, engine's own 477, whole engine 4,205 (release 1.1 and 1.2: 285, 543, 5,103) |
| Size | corrected plan about 292,000 placed cells | 16 x 16,476 + 24,960 = 288,576 placed cells (273,594) |
| Die | tile at most 3,548 um2, engine at most 96,037 um2 | tile 59.454 x 59.670 um, engine 286.848 x 334.800 um |

The drop figures assume the chip's bump grid at its worst phase against the engine, since abutted engines see every phase (the specification's Power section).
Sign-off's mutant and coverage figures at the release bars count each level's own testbench only, and are the same at both grades.

## Status

Closed: both levels sign off at both speed grades under the release bars from one clean rebuild, on one layout per level; the views match routed timing at every corner; the LEF and pin order are release 1.2's; the pin-offset, insertion-delay, tile-pin-spread and scan-shift checks pass; the flat timing of the engine with its 16 tiles passes at both grades in both modes.
`signoff/pending` is empty, so it is not in the repository.
The RTL was frozen at commit f2c0970, changed once before release 1.0 (commit 0133085, review finding S6, `runs/2026-12-21_intake_error_flags.rst`), and once in release 1.3 by the fold of release 1.2's patch (commit eed2f52).

What is open or weaker than planned:

- Hold margins are thin by design and thinner than in release 1.2: +0.2 ps in the engine's sign-off at FF (`scan_in[2]` into a tile's scan input, with the input's minimum delay of 0 ps at the mean clock arrival; flat timing reads +1.7 ps there) and +2.2 ps in the tile. The release 1.1 hold margins were kept, as planned, and not raised.
- The 900 MHz grade's setup margin is small at the engine's operand port: +33.0 ps in sign-off and +12.6 ps flat, on `op_req_ready` into the address registers, which has 296 ps inside the engine at that grade.
- The 900 MHz grade draws 141.6 mW and takes 2.55% of the 3% static drop on VDD with its tile's share, against 2.27% at 800 MHz.
- Leakage rose with the SLVT share: the tile leaks 33.4 uW at TT, against 26.2 uW in release 1.2, at 14.1% SLVT cells. The flow's own power recovery was not tried in this release: it stops with two corners loaded (`tools/README.rst`).
- The tile's netlist fills 61.0% of the released core, where release 1.0 sized the core at 58%; the floorplan stops a netlist over 62%.
- Sign-off's `rtl` check on the tile left 173 of 5,644 compare points, all in the product exponent, to random simulation; the equivalence tool proved the tile's synthesized and final netlists equal to the RTL (`make tile-equiv`).
- Scan chains are stitched anew from the RTL, so chain lengths and polarities differ from release 1.2's and its scan patterns do not fit (`doc/integration.rst`, Scan).
- A stray return between the `CTRL` write's address phase and the third `core_clk` edge after it completes may or may not show in `ERR_RETURN` (review finding E3); the testbench sends none there.
- The design is much smaller than the first estimate of 465,000 cells, because the PE came out at about half the estimated size, even at the largest allowed PE_COLS. The plan was corrected from the first synthesis, and nothing was added to reach the estimate (`doc/spec.rst`, Levels).
- The four weight slices reach their tile rows through the middle vertical channel instead of over the tiles on M7, as the plan had it. Timing closes with margin, so this was left as the router chose.
- The SRAM macros have only a typical timing view, so their paths carry a 10% derate and their slack, power and drop are estimates. Each SRAM counts 1.5 mW on top of its Liberty power.
- Three of the tile's control mutants survive its testbench. They set a row 0 valid bit during a reset, which changes only sums that the interface leaves undefined. Two datapath mutants in the alignment and leading-zero logic survive both testbenches (`runs/2026-12-21_tile_release_bench.rst`); five engine mutants survive, as in release 1.2.
- Every tile counts with the power of the tile testbench's workload run, which plays tile (1, 0). The tiles were not simulated one by one in the engine's power run.
- The worst bump phase was found on a reduced model of the grid that is not kept, and then confirmed by sign-off. The neighbouring engines' grids are not in the drop model (`runs/2026-12-21_ir_activity_and_bumps.rst`).
- The post-route ECO stage of the layout flow found nothing to fix in release 1.3's builds. It was shown on a routed engine with 285 hold misses, which it cleared, but its setup, slew, capacitance and fanout repair have not met a real violation (`runs/2026-12-21_post_route_eco.rst`).
- Most of the remaining hold-repair cells sit on the levels' inputs (216 of the tile's 233, 330 of the engine's 477), where the port budgets let an input change at the mean clock arrival.
- The flow's port buffering leaves `east_act_ready` without a buffer, and the engine flow adds and keeps one after the tree (`flow/common/port_buffers.tcl`).
- Two abutted engines are timed only from the hand-off views (`check-abutment`): they close with up to 148.3 ps of clock skew between neighbours one way and 183.5 ps the other, at both grades (`doc/integration.rst`, Clocks). No flat timing of two engines' netlists with their SPEF has been run, and the chip still times its rows with its own clock arrivals.
- The pin-offset check reads the routed DEF and compares the LEF and the pin order with it. The views' commit stamp is that of the build that last changed their inputs.
- The release 1.2 comparison rests on its pin order and a digest of its LEF kept in `views/release_1.2`, not on the LEF itself.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (`runs/runs.rst` gives its times), against a limit of 20 minutes: the model's tests, the script tests, the unit benches, the two-engine test, sign-off's lock, design, testbench, coverage and mutant groups at both levels, the lock and design groups of the 900 MHz configurations, the tile through placement with its constraint, macro, supply, floorplan and scan checks, equivalence of the placed tile with the RTL, and sign-off's early run at both levels, the placed tile at both grades |
| `make signoff` | the tile and the engine from RTL to GDS through the post-route ECO stage, the whole sign-off of each level at both grades (the two grades side by side, tiles first), and the project's own checks, the timed ones at both grades (`RELEASE=1` applies the release bars) |
| `make handoff` | the engine's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode at each grade, the pin order and a manifest naming the grades, in `build/gemm_engine/views`, then their checks at both grades, and the LEF and pin order against release 1.2's (`views/release_1.2`) |
| `make unit` | unit benches of the PE, the tile, the wrappers and the engine's control |
| `make chain` | two engines in a row, each reset alone and together |
| `make signoff-tile-900`, `signoff-engine-900` | one level's sign-off at one grade (`signoff-tile`, `signoff-engine` for the 800 MHz grade) |
| `make bench-poppy`, `bench-verilator` | the engine testbench's twelve runs in the four-state simulator or in Verilator (`BENCH_PERIOD_NS=1.111` for the 900 MHz grade) |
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
| `rtl/` | the SystemVerilog of release 1.3, one module per file |
| `views/` | release 1.2's pin order and LEF digest, against which release 1.3's views are compared |
| `model/` | the bit-exact Python reference model and the generators of the test vectors |
| `tb/`, `tests/` | the engine testbench, the tile testbench, the two-engine bench, unit benches, and the vector cases in `tests/cases` |
| `constraints/` | the SDC of each level, for the `func` and `shift` modes of both speed grades |
| `flow/` | synthesis, floorplan, pins, power grid, scan, clock tree, routing, post-route ECO and view scripts of each level |
| `scripts/` | the project's own checks: flat timing, clock latency, Vt share, views against routed timing, the timing of two abutted engines from the views, scan shift, unknown outputs, pin offsets, the bump feed points, and the count of hold-repair cells by class (`make hold-cells`) |
| `signoff/` | sign-off's configuration of each level at each grade, the parts the grades share, the locked limits, and the list of open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
