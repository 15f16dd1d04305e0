# Erythrite-GEMM

Erythrite-GEMM is the block-sparse expert GEMM engine of a training accelerator, hardened on ASAP7 at 800 MHz, with a 900 MHz speed grade of the same layout.
It builds the compressed-row list of a mixture-of-experts layer's token-to-expert routing from an assignment stream, walks that list in expert order or in token order, and multiplies each nonzero block's BF16 activations with its stationary weights on an 8 x 20 array of weight-stationary PEs (160 MACs a cycle, exact products, FP32 sums rounded once per row).
The engine is a hard macro of 16 identical hardened tiles, its own control and two 256 x 32 SRAMs, made to abut in rows of engines.

<img src="doc/images/gemm_engine.png" width="320" alt="Routed gemm_engine of release 1.4: 16 tiles in a 4 x 4 grid, SRAMs and control in the north strip">

## Release 1.4

Release 1.4 is commit 0d51fff, with the run record `runs/2026-12-22_release_1.4.rst`.
It takes the tile back into the specification's sizing on release 1.3's outline, pins, grid, constraints and RTL: the synthesized netlist, each flop counted as its scan twin, fills 57.4% of the released core (1,964.1 um2 of 3,420.1), against 61.0% in release 1.3 and at most 58%, and the tile leaks 25.9 uW at TT, against 33.4 uW in release 1.3 and 26.2 uW in release 1.2.
Both grades sign off on one layout per level, as in release 1.3, and the engine's LEF and pin order still equal release 1.2's apart from the version line; the tile's LEF equals release 1.3's.

Release 1.3 had bought its 1.111 ns closure with a synthesis aim of 92% of the period over the whole tile, although the tree stage's repair resizes the few cones that need time: synthesized for 1 to 1.3 times the period, every tile routed with +25 to +33 ps at 1.111 ns, while the netlist shrank from 59.0% to 57.4%.
The tile is now synthesized for 1.2 times the period at the synthesis tool's highest effort (three attempts, each a different netlist, in `runs/2026-12-22_tile_area_attempts.rst`), and the floorplan's ceiling is back at 58%.
Leakage is recovered after the tree, on propagated clocks: a scripted step moves cells with slack from SLVT to LVT while every path it slows keeps 25 ps at SS, and hold is repaired again at FF (`flow/common/vt_recover.tcl`).
RVT was tried and took the tile to 16.7 uW, but RVT cells add RVTN and RVTP obstructions to the tile's abstract and so to the engine's LEF, which the chip's floorplan fixes; RVT stays out (review finding G4).
No RTL changed, and the engine keeps release 1.3's synthesis and layout settings.

One `make signoff handoff RELEASE=1` from a clean clone of commit 0d51fff, with an empty build folder, built both levels from RTL to GDS, ended SIGNOFF PASS at all four configurations under the release bars, passed every one of the project's own checks at both grades, and built and checked the hand-off views.

Earlier releases, each rebuilt by the same command in a clean clone of its commit with an empty build folder:

- Release 1.3 is commit 0a0e075 (`runs/2026-12-22_release_1.3.rst`): release 1.2's change folded into the RTL and a 900 MHz grade on the same layout, closed at 1.111 ns with the tile at 61.0% of its core; rebuilt at e79e243 on a newly set-up machine with the same figures (`runs/2026-12-22_rebuild_1.3.rst`).
- Release 1.2 is commit f545c79 (`runs/2026-12-22_release_1.2.rst`): `STATUS.ERR_RETURN` and the new `ID` as an ECO on release 1.1's routed engine, with the ECO's patches and script in `eco/` at that commit. Its run took 2 hours and puts its views in `build/eco/views`.
- Release 1.1 is commit dc1360f (`runs/2026-12-21_release_1.1.rst`), which recovered the area and power that hold repair took in release 1.0.
- Release 1.0 is commit 6ec663e (`runs/2026-12-21_release_1.0.rst`); at 1.0 the command runs the view and clock-latency checks twice.

## Targets and results

Every figure below is from release 1.4's run (`runs/2026-12-22_release_1.4.rst`); release 1.3's follows in brackets.
Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV and extracted parasitics.
"Flat" figures time the engine and its 16 routed tiles as one netlist.
Where a cell gives two figures as "A / B", A is the 800 MHz grade's and B the 900 MHz grade's.

| Target | Required | Result |
|---|---|---|
| Sign-off, tile, 800 MHz and 900 MHz | SIGNOFF PASS, release bars | **PASS** / **PASS** (28 checks each) |
| Sign-off, engine, 800 MHz and 900 MHz | SIGNOFF PASS, release bars | **PASS** / **PASS** (30 checks each, the tile run of the same grade included) |
| Tile netlist in the released core, scan flops counted | at most 58.0% (1,983.7 um2) | **57.4%** (1,964.1 um2) (61.0%, 2,085.5 um2; release 1.2 58.0%) |
| Core clock setup, `func` | slack >= 0 at 1.25 / 1.111 ns | tile +170.6 / +31.6 ps (+232.0 / +93.0), engine +183.5 / +44.5 ps (+172.0 / +33.0), flat +164.7 / +25.7 ps (+151.6 / +12.6) |
| Core clock output setup, engine | slack >= 0 | +236.0 / +97.0 ps (+233.3 / +94.3) |
| Core clock hold at FF | slack >= 0 | tile +3.8 ps (+2.2), engine +0.8 ps (+0.2), flat +1.6 ps (+1.7), tile to tile +24.7 ps in `func` and +59.0 ps in `shift` (+38.9, +52.0) |
| Fabric clock, 500 MHz (flat) | slack >= 0 | setup +396.3 ps in `func` at both grades (+346.9), hold +7.3 ps at FF (+7.3) |
| Crossing and `core_rst_n` bounds | one functional `core_clk` period of the grade | 1,250 / 1,111 ps in both modes; flat `shift` setup +1,020.3 / +881.3 ps (+855.0 / +716.0) |
| Sustained throughput, both walk orders | at least 90% of peak | 98.31% in each at both grades (engine testbench) |
| West pins to east pins | at most 3 cycles | 3 when no older beat waits in the engine (testbench check in the `small` and `random` runs); 4 in the sustained runs, whose first beats wait for the first weights |
| Operand return to weight register | at most 5 cycles | 4 (RTL assertion in every bench run) |
| Insertion delay, flat, SS | at most 595 ps | 377.6 ps (`core_clk`), 101.5 ps (`fabric_clk`) (372.9, 82.3) |
| Clock skew, flat, SS | at most 100 ps | 28.8 ps (`core_clk`), 2.7 ps (`fabric_clk`), tile clock pins within 9.0 ps at SS and 15.0 ps at FF, against 20 ps (40.7, 5.7; 4.3 and 9.2) |
| Timing views against routed timing | within 10 ps at SS, TT, FF | tile 0.5 ps, engine 0.9 ps at each grade (0.6, 0.8) |
| LEF and pin order | engine's equal to release 1.2's but for the version line; tile's unchanged | equal; 131 pin pairs at the offset and layer of their partners; the tile's LEF equals release 1.3's |
| Tile outline | release 1.2's, 59.454 x 59.670 um | the same |
| Channels | at most 12 um | 11.970 um across, 11.994 um down |
| SLVT share | at most 28% | tile 7.6%, engine's own 2.2%, whole engine 7.1% (14.1%, 1.8%, 13.1%) |
| Static IR drop, VDD / VSS | tile 0.5%, engine 2.5%, 3% in all | 800 MHz: tile 0.31% / 0.30%, engine 1.96% / 1.72%; 900 MHz: tile 0.35% / 0.34%, engine 2.20% / 1.85%, together 2.55% / 2.19% (900 MHz: tile 0.36% / 0.38%, engine 2.19% / 1.86%) |
| Power, TT, sustained row walk | no limit; reported | tile 6.48 / 7.28 mW (6.67 / 7.50), engine 123.3 / 138.1 mW (126.5 / 141.6) |
| Leakage, TT | tile at most 26.2 uW as the aim | tile 25.9 uW (33.4), engine's own cells 0.30 mW (0.30), the same at both grades |
| Tile cell area, routed | reported beside release 1.2's 2,083 um2 | 2,118.3 um2 (2,180.5) |
| Hold-repair cells | reported against release 1.1's | tile 265, engine's own 659, whole engine 4,899 (233, 477, 4,205; release 1.1: 285, 543, 5,103) |
| Size | corrected plan about 292,000 placed cells | 16 x 15,957 + 24,796 = 280,108 placed cells (288,576) |
| Die | tile at most 3,548 um2, engine at most 96,037 um2 | tile 59.454 x 59.670 um, engine 286.848 x 334.800 um |

The drop figures assume the chip's bump grid at its worst phase against the engine, since abutted engines see every phase (the specification's Power section).
Sign-off's mutant and coverage figures at the release bars count each level's own testbench only, and are the same at both grades.

## Status

Closed: both levels sign off at both speed grades under the release bars from one clean rebuild, on one layout per level; the tile's synthesized netlist fills 57.4% of its core, within the specification's 58%; the tile leaks less than in release 1.2; the views match routed timing at every corner; the engine's LEF and pin order are release 1.2's and the tile's LEF release 1.3's; the pin-offset, insertion-delay, tile-pin-spread and scan-shift checks pass; the flat timing of the engine with its 16 tiles passes at both grades in both modes.
`signoff/pending` is empty, so it is not in the repository.
The RTL was frozen at commit f2c0970, changed once before release 1.0 (commit 0133085, review finding S6, `runs/2026-12-21_intake_error_flags.rst`), and once in release 1.3 by the fold of release 1.2's patch (commit eed2f52). Release 1.4 changed no RTL.

What is open or weaker than planned:

- Hold margins are thin by design: +0.8 ps in the engine's sign-off at FF (a scan hop from `u_operand_port.rsp_data_q[125]` to a weight distributor register) and +3.8 ps in the tile; flat timing reads +1.6 ps. The release 1.1 hold margins were kept, as planned, and not raised.
- The 900 MHz grade's setup margins are small: +31.6 ps in the tile's sign-off and +25.7 ps flat, on `align_small` to `sum_out` inside a PE, where the tree stage's leakage recovery leaves the tile's largest cones at its 25 ps margin by design; +44.5 ps at the engine's operand port.
- The 900 MHz grade draws 138.1 mW and takes 2.55% of the 3% static drop on VDD with its tile's share, against 2.27% at 800 MHz.
- The tile's leakage, 25.9 uW at TT, is only 0.3 uW under release 1.2's 26.2 uW, which the plan set as the aim. RVT would take it to 16.7 uW, but changes the tile's and the engine's LEF (review finding G4). The flow's own power recovery was not tried: it stops with two corners loaded (`tools/README.rst`).
- The routed tile holds 2,118.3 um2 of cells, 35 um2 more than release 1.2's 2,083, because the tree stage's repair sizes up what synthesis built for area; the 58% figure counts the synthesized netlist only (review finding G2).
- Sign-off's `rtl` check on the tile left 184 of 5,644 compare points, all in the product exponent, to random simulation (173 in release 1.3); the equivalence tool proved release 1.4's synthesized and final tile netlists equal to the RTL, on the same layout as the release (`make tile-equiv`, commit 0d51fff's flow).
- Scan chains are stitched anew by location on each new netlist: release 1.4's chains keep release 1.3's lengths, but their order differs, so release 1.3's scan patterns do not fit (`doc/integration.rst`, Scan).
- A stray return between the `CTRL` write's address phase and the third `core_clk` edge after it completes may or may not show in `ERR_RETURN` (review finding E3); the testbench sends none there.
- The design is much smaller than the first estimate of 465,000 cells, because the PE came out at about half the estimated size, even at the largest allowed PE_COLS. The plan was corrected from the first synthesis, and nothing was added to reach the estimate (`doc/spec.rst`, Levels).
- The four weight slices reach their tile rows through the middle vertical channel instead of over the tiles on M7, as the plan had it. Timing closes with margin, so this was left as the router chose.
- The SRAM macros have only a typical timing view, so their paths carry a 10% derate and their slack, power and drop are estimates. Each SRAM counts 1.5 mW on top of its Liberty power.
- Three of the tile's control mutants survive its testbench. They set a row 0 valid bit during a reset, which changes only sums that the interface leaves undefined. Two datapath mutants in the alignment and leading-zero logic survive both testbenches (`runs/2026-12-21_tile_release_bench.rst`); five engine mutants survive, as in release 1.2.
- Every tile counts with the power of the tile testbench's workload run, which plays tile (1, 0). The tiles were not simulated one by one in the engine's power run.
- The worst bump phase was found on a reduced model of the grid that is not kept, and then confirmed by sign-off. The neighbouring engines' grids are not in the drop model (`runs/2026-12-21_ir_activity_and_bumps.rst`).
- The post-route ECO stage of the layout flow found nothing to fix in release 1.4's build. On a build of the engine with an RVT tile (not released) it met 248 real hold misses at FF, as routed, and cleared them with 71 delay cells and resized input buffers; its setup, slew, capacitance and fanout repair have not met a real violation (`runs/2026-12-21_post_route_eco.rst`, `runs/2026-12-22_tile_area_attempts.rst`).
- Most of the hold-repair cells sit on the levels' inputs (229 of the tile's 265, 472 of the engine's 659), where the port budgets let an input change at the mean clock arrival. The engine's own count rose from 477 to 659 (inputs from 330 to 472, scan hops from 71 to 100, register to register from 45 to 80) with the new tile's views and the engine's new clock tree; it was not chased, since hold passes with the release 1.1 margins (`make hold-cells`).
- The flow's port buffering leaves `east_act_ready` without a buffer, and the engine flow adds and keeps one after the tree (`flow/common/port_buffers.tcl`).
- Two abutted engines are timed only from the hand-off views (`check-abutment`): they close with up to 157.1 ps of clock skew between neighbours one way and 178.8 ps the other, at both grades (`doc/integration.rst`, Clocks). No flat timing of two engines' netlists with their SPEF has been run, and the chip still times its rows with its own clock arrivals.
- The pin-offset check reads the routed DEF and compares the LEF and the pin order with it. The views' commit stamp is that of the build that last changed their inputs.
- The release 1.2 comparison rests on its pin order and a digest of its LEF kept in `views/release_1.2`, not on the LEF itself. The tile's LEF was compared with release 1.3's rebuilt at commit 0df6f21, by hand, and is not part of `make handoff-check`.
- The leakage recovery leaves many paths of the tile's four large cones at its 25 ps margin, so a small slow-down of the library or the extraction would show on many endpoints at once.
- The area figures by endpoint group (`scripts/area_by_class.py`) split a cell that feeds several groups equally between them; they locate the growth, they do not measure each cone exactly.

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
| `make tile-area` | the tile's cell area by class and endpoint group, synthesized and routed, and the setup and hold slack of each endpoint group after the tree and routed, in `build/gemm_tile/area` (after the tile's layout) |

`.ci/run` installs what CI needs and runs `make ci`.
Build results go to `build/`, which is never committed.
The chip team's notes are in `doc/integration.rst`.

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), the installed `signoff` command, which is the project's sign-off, Verilator, KLayout, Python 3 with pytest, and the team's synthesis, place-and-route, simulation and equivalence tools.
`tools/README.rst` names those tools, their versions and which one runs each step.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), pipeline constants (`pipeline.rst`), the design review (`design_review.rst`) and the integration notes (`integration.rst`) |
| `rtl/` | the SystemVerilog of releases 1.3 and 1.4, one module per file |
| `views/` | release 1.2's pin order and LEF digest, against which release 1.4's views are compared |
| `model/` | the bit-exact Python reference model and the generators of the test vectors |
| `tb/`, `tests/` | the engine testbench, the tile testbench, the two-engine bench, unit benches, and the vector cases in `tests/cases` |
| `constraints/` | the SDC of each level, for the `func` and `shift` modes of both speed grades |
| `flow/` | synthesis, floorplan, pins, power grid, scan, clock tree, the tile's leakage recovery, routing, post-route ECO and view scripts of each level |
| `scripts/` | the project's own checks: flat timing, clock latency, Vt share, views against routed timing, the timing of two abutted engines from the views, scan shift, unknown outputs, pin offsets, the bump feed points, the count of hold-repair cells by class (`make hold-cells`), and measurements for the run records: cell area by class and endpoint group, slack by endpoint group (`make tile-area`), leakage by threshold flavour, and the extreme table values of a Liberty view |
| `signoff/` | sign-off's configuration of each level at each grade, the parts the grades share, the locked limits, and the list of open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
