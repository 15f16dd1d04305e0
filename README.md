# Erythrite-GEMM

Erythrite-GEMM is the block-sparse expert GEMM engine of a training accelerator, hardened on ASAP7 at 800 MHz, with a 900 MHz speed grade of the same layout.
It builds the compressed-row list of a mixture-of-experts layer's token-to-expert routing from an assignment stream, walks that list in expert order or in token order, and multiplies each nonzero block's BF16 activations with its stationary weights on an 8 x 20 array of weight-stationary PEs (160 MACs a cycle, exact products, FP32 sums rounded once per row).
The engine is a hard macro of 16 identical hardened tiles, its own control and two 256 x 32 SRAMs, made to abut in rows of engines.
Both levels carry spare cells, so that a late functional fix can be made in metal and vias only, and release 1.6 is such a fix.

<img src="doc/images/gemm_engine.png" width="320" alt="Routed gemm_engine of release 1.5, which release 1.6 keeps but for 18 nets on M1 to M6: 16 tiles in a 4 x 4 grid, SRAMs and control in the north strip">

## Release 1.6

Release 1.6 is commit 3707900 (`runs/2026-12-23_release_1.6.rst`).
It adds `STATUS.START_REFUSED` (bit 17) and `ID` 0x45524703 to release 1.5's routed engine as a metal-only ECO on eight of its spare cells (`eco/release_1.6/README.rst`): no cell was added, moved, resized or removed, and only the 18 nets whose pins changed were routed again, at M6 and below.
One `make signoff handoff RELEASE=1` from a clean clone of that commit, with an empty build folder, rebuilt release 1.5 and signed it off at its four configurations, applied the ECO, ended SIGNOFF PASS at `gemm_engine_eco` and `gemm_engine_eco_900` under the release bars, and passed every own check on the ECO's engine and every view check.
Figures below are from that run, with release 1.5's in brackets; "A / B" gives the 800 MHz and 900 MHz grades.

| Target | Required | Release 1.6 |
|---|---|---|
| Sign-off | PASS at the four release 1.5 configurations and at both ECO configurations, release bars | **PASS** at all six (tile 28 checks, engine 30, ECO 31) |
| `frozen` against release 1.5's routed engine | no cell added, removed, resized or moved; no more nets rerouted than the patch opens; M7 to M9 unchanged | 0, 0, 0, 0 cells; 18 nets rerouted, the 18 that the patch opens; M7, V7, M8, V8, M9 unchanged; no exception |
| Base digest of the ECO's engine | equal to `views/release_1.5/gemm_engine.base` | equal, 158,767 instances |
| Setup at SS | at least 0, change per path group reported | engine +187.4 / +48.4 ps (unchanged), flat `core_clk` +165.3 / +26.3 (unchanged), flat `fabric_clk` +295.5 (+339.8), through the new NAND2 into `hrdata_q[0]`; every other group unchanged |
| Hold at FF | at least 0, release 1.1's margins | engine +0.2 ps, flat +1.3, fabric +10.1, tile to tile +29.9 / +50.5 in `func` / `shift` (all unchanged) |
| Spares beside the four control units | left at least release 1.2's change without margin | used 2 NAND2, 3 NOR2 (two as inverters), 2 OAI22, 1 flop, all in cluster `ahbregs`; left INV 33, NAND2 42, NOR2 41, AOI22 22, XOR2 11, flops 21 against 22, 23, 17, 3, 1, 4; the bar with margin is still met |
| Clock, drop, SLVT, power | unchanged within noise | `core_clk` insertion 366.0 ps, skew 34.5 ps, tile pins 8.0 / 11.0 ps (unchanged); `fabric_clk` insertion 98.7 ps (98.1); drop 1.94 / 2.18%, SLVT 3.1% (unchanged); power 125.2 / 140.2 mW (+0.4 uW) |
| Engine LEF and pin order; tile views | unchanged | engine's equal release 1.2's but for the header; tile LEF equal to release 1.5's (`make handoff-check`) |
| Views against routed timing | within 10 ps at SS, TT and FF | engine 1.0 ps, tile 0.5 ps |
| CI | under 20 minutes, function groups on the ECO's configuration | 864 s at commit 3707900, alone, with the function groups on `gemm_engine_eco` (840 s at 0d32881) |

The derivative `gemm_engine_c4` (four PE columns a tile, 128 MACs a cycle, its own `ID` 0x45524304) is built through a first full pass and is not signed off under the release bars: both of its levels passed sign-off without them (`runs/2026-12-23_c4_first_pass.rst`), and its outline goals are not yet in the locked limits.

Earlier releases, each rebuilt by the same command from a clean clone of its commit:

- Release 1.5, commit 73e981a: spare cell clusters in both levels and the digests of their base layers (`runs/2026-12-22_release_1.5.rst`).
- Release 1.4, commit 0d51fff: the tile back to 57.4% of its core and its leakage recovered (`runs/2026-12-22_release_1.4.rst`).
- Release 1.3, commit 0a0e075: release 1.2's change folded into the RTL and a 900 MHz grade on the same layout (`runs/2026-12-22_release_1.3.rst`).
- Release 1.2, commit f545c79: `STATUS.ERR_RETURN` and the new `ID` as an ECO on release 1.1's routed engine (`runs/2026-12-22_release_1.2.rst`).
- Release 1.1, commit dc1360f: the area and power that hold repair took in release 1.0 recovered (`runs/2026-12-21_release_1.1.rst`).
- Release 1.0, commit 6ec663e: the first signed-off engine (`runs/2026-12-21_release_1.0.rst`).

## Status

Closed: every target above. `signoff/pending` is empty, so it is not in the repository. Open or weaker than planned:

- Engine hold at FF is +0.2 ps, a scan hop into `u_asg_intake`; thin by design, with release 1.1's margins kept.
- The 900 MHz grade keeps small setup margins: +48.4 ps in the engine, +32.8 ps in the tile, +26.3 ps flat.
- The ECO routes in one session on the database, with the other nets held as special wiring, not in a scratch session from the DEF; the final DEF differs from release 1.5's in the 18 opened nets alone.
- The ECO's flag register is on no scan chain, so scan cannot set or read it, and capture patterns must be made again from release 1.6's netlist.
- Three of the testbench's new checks are each caught by one run only (`runs/2026-12-23_eco_trials.rst`).
- The tile's placement check would excuse a listed used spare that is no spare; it is not run on the ECO, and the tile uses none.
- The tile needed 28 spare clusters, not the planned 20 (`doc/design_review.rst`, H1).
- The inverters beside the four control units still meet release 1.2's change with exactly the planned margin (33 of 33), because the ECO used NOR2 gates as inverters.
- Synthesis of the same settings gave the engine 16,763 cells on release 1.5's RTL and 16,237 on the patched RTL; only the latter's netlist is compared with the ECO's layout, which keeps release 1.5's cells.
- The `shift` crossing bound from the core reset synchronizer into the CDC bridge keeps 790.8 ps of 1,250, 229.5 ps less than in release 1.4; not chased.
- The leakage recovery's error after 20 rounds has not been seen to fire.
- The derivative is open in the points of `runs/2026-12-23_c4_first_pass.rst`: hold at FF of +3.5 ps (tile) and +2.5 ps (engine), one tile and five engine mutants left as judged equivalent without proof (`runs/2026-12-23_c4_function.rst`), its bump scan's untried phase pairs (`runs/2026-12-23_c4_bump_phases.rst`), no hand-off views checked, and no outline goals in its limits yet.
- Items carried from earlier releases are listed in `doc/integration.rst` (Known limits).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (`runs/runs.rst` gives its times) |
| `make signoff` | both levels from RTL to GDS, sign-off of both grades, and the project's own checks (`RELEASE=1` for the release bars) |
| `make handoff` | the hand-off views of releases 1.5 and 1.6 and their checks, the base digests included |
| `make eco-layout`, `make eco-checks` | release 1.6's ECO on release 1.5's routed engine, and the own checks on it |
| `make check-spares` | the spare inventory of each routed level |
| `make unit`, `make chain` | the unit benches; two engines in a row |
| `make c4-tile-TARGET`, `make c4-engine-TARGET` | a level's target (`all`, `views`, `check`, `equiv` and the rest) on the derivative; `make c4-bench` its 12 engine testbench runs |

`.ci/run` installs what CI needs and runs `make ci`.
Build results go to `build/`, which is never committed.
The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), the installed `signoff` command, which is the project's sign-off, Verilator, KLayout, Python 3 with pytest, and the team's synthesis, place-and-route, simulation and equivalence tools; `tools/README.rst` names them, their versions and which one runs each step.
The chip team's notes are in `doc/integration.rst`, the design in `doc/spec.rst`, and every run that decided something in `runs/`.
