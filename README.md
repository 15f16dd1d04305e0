# Erythrite-GEMM

Erythrite-GEMM is the block-sparse expert GEMM engine of a training accelerator, hardened on ASAP7 at 800 MHz, with a 900 MHz speed grade of the same layout.
It builds the compressed-row list of a mixture-of-experts layer's token-to-expert routing from an assignment stream, walks that list in expert order or in token order, and multiplies each nonzero block's BF16 activations with its stationary weights on an 8 x 20 array of weight-stationary PEs (160 MACs a cycle, exact products, FP32 sums rounded once per row).
The engine is a hard macro of 16 identical hardened tiles, its own control and two 256 x 32 SRAMs, made to abut in rows of engines.
Both levels carry spare cells, so that a late functional fix can be made in metal and vias only.

<img src="doc/images/gemm_engine.png" width="320" alt="Routed gemm_engine of release 1.5: 16 tiles in a 4 x 4 grid, SRAMs and control in the north strip">

## Release 1.5

Release 1.5 is commit 73e981a (`runs/2026-12-22_release_1.5.rst`).
One `make signoff handoff RELEASE=1` from a clean clone of that commit, with an empty build folder, built both levels from RTL to GDS, ended SIGNOFF PASS at `gemm_tile`, `gemm_tile_900`, `gemm_engine` and `gemm_engine_900` under the release bars, and passed every one of the project's own checks at both grades, the spare inventory, the hand-off views' checks and the base digests.
It adds spare cell clusters to both levels on release 1.4's RTL, synthesis, outline, pins, grid and constraints (`doc/integration.rst`, Spare cells), with the committed digests of both levels' base layers in `views/release_1.5` as the start of any metal-only fix.
Figures below are from that run, with release 1.4's in brackets; "A / B" gives the 800 MHz and 900 MHz grades.

| Target | Required | Release 1.5 |
|---|---|---|
| Sign-off, tile and engine, both grades | SIGNOFF PASS, release bars | **PASS** at all four (tile 28 checks, engine 30) |
| Spares | clusters in both levels, inventory check passing | tile 28 clusters, 364 cells, 39.6 um2, every register within 12.8 um (15); engine's own logic 37 clusters, 814 cells, 94.9 um2, within 42.4 um (50); 11 clusters beside the four control units hold release 1.2's change with half again as margin |
| Tile netlist in the core, scan flops counted | at most 58.0% | 57.4% (57.4%); routed cell area 2,176.1 um2 (2,118.3), 63.6% of the core, 62.5% without spares (61.9%) |
| Setup at SS, `func` | at least 0 | tile +171.8 / +32.8 ps (+170.6 / +31.6), engine +187.4 / +48.4 (+183.5 / +44.5), engine outputs +248.8 / +109.8 (+236.0 / +97.0), flat +165.3 / +26.3 (+164.7 / +25.7) |
| Hold at FF | at least 0, release 1.1's margins | tile +3.2 ps (+3.8), engine +0.2 (+0.8), flat +1.3 (+1.6), tile to tile +29.9 in `func`, +50.5 in `shift` (+24.7, +59.0) |
| Fabric clock, flat, and the crossing bounds | at least 0 | setup +339.8 ps, hold +10.1 (+396.3, +7.3); `shift` bounds +790.8 / +651.8 (+1,020.3 / +881.3) |
| Insertion delay, skew, tile clock pins, SS (pins also FF) | 595 ps, 100 ps, 20 ps | 366.0 ps (377.6), 34.5 ps (28.8), 8.0 and 11.0 ps (9.0, 15.0); spare flops are tree sinks |
| Tile leakage, TT | at most 26.2 uW with spares | 21.3 uW (25.9), of which spares 0.29 uW |
| SLVT share | at most 28% | tile 3.1%, engine's own 2.3%, whole 3.1% (7.6, 2.2, 7.1) |
| Static drop, VDD | engine 2.5%, tile 0.5% | engine 1.94 / 2.18% (1.96 / 2.20), tile 0.31 / 0.35% (0.31 / 0.35) |
| Power, TT, sustained row walk | reported | tile 6.57 / 7.39 mW (6.48 / 7.28), engine 125.2 / 140.3 mW (123.3 / 138.1) |
| Hold-repair cells | reported | tile 265 (265), engine's own 644 (659), whole 4,884 (4,899) |
| Views against routed timing | within 10 ps | tile 0.5 ps, engine 1.0 ps (0.5, 0.9) |
| Engine LEF and pin order, tile LEF | unchanged | engine's equal release 1.2's but for the header; tile's equal release 1.4's |
| Size | about 292,000 placed cells | 16 x 16,361 + 25,778 = 287,554 (280,108) |
| CI | under 20 minutes | 840 s at commit 0d32881 and 810 s at 3dff6dc, alone (912 s at 2077cd1) |

Earlier releases, each rebuilt by the same command from a clean clone of its commit:

- Release 1.4, commit 0d51fff: the tile back to 57.4% of its core and its leakage recovered (`runs/2026-12-22_release_1.4.rst`).
- Release 1.3, commit 0a0e075: release 1.2's change folded into the RTL and a 900 MHz grade on the same layout (`runs/2026-12-22_release_1.3.rst`).
- Release 1.2, commit f545c79: `STATUS.ERR_RETURN` and the new `ID` as an ECO on release 1.1's routed engine (`runs/2026-12-22_release_1.2.rst`).
- Release 1.1, commit dc1360f: the area and power that hold repair took in release 1.0 recovered (`runs/2026-12-21_release_1.1.rst`).
- Release 1.0, commit 6ec663e: the first signed-off engine (`runs/2026-12-21_release_1.0.rst`).

## Status

Closed: every target above. `signoff/pending` is empty, so it is not in the repository. Open or weaker than planned:

- Engine hold at FF is +0.2 ps, a scan hop from `u_block_walker.drain_q[2]` into `u_asg_intake`; thin by design, with release 1.1's margins kept (`runs/2026-12-22_release_1.5.rst`).
- The 900 MHz grade keeps small setup margins: +32.8 ps in the tile, +26.3 ps flat.
- The tile needed 28 spare clusters, not the planned 20, because its PEs as placed spread wider than their share (`doc/design_review.rst`, H1).
- The engine's inverters beside the four control units meet release 1.2's change with exactly the planned margin (33 of 33).
- The engine's synthesis gave 16,763 cells against 16,218, as the tile's new Liberty views changed its input; not chased.
- The `shift` crossing bound from the core reset synchronizer into the CDC bridge lost 229.5 ps on a path placed anew (790.8 ps of 1,250 left); not chased.
- The tile's LEF was compared with release 1.4's by hand, not in `make handoff-check`.
- The leakage recovery's new error after 20 rounds has not been seen to fire.
- Items carried from earlier releases are listed in `doc/integration.rst` (Known limits).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (`runs/runs.rst` gives its times) |
| `make signoff` | both levels from RTL to GDS, sign-off of both grades, and the project's own checks (`RELEASE=1` for the release bars) |
| `make handoff` | the engine's hand-off views and their checks, the base digests included |
| `make check-spares` | the spare inventory of each routed level |
| `make unit`, `make chain` | the unit benches; two engines in a row |

`.ci/run` installs what CI needs and runs `make ci`.
Build results go to `build/`, which is never committed.
The project needs OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), the installed `signoff` command, which is the project's sign-off, Verilator, KLayout, Python 3 with pytest, and the team's synthesis, place-and-route, simulation and equivalence tools; `tools/README.rst` names them, their versions and which one runs each step.
The chip team's notes are in `doc/integration.rst`, the design in `doc/spec.rst`, and every run that decided something in `runs/`.
