Runs
====

One row for each run that decided something, newest last.
Setup WNS is at SS and hold at FF, both with 5% OCV.
At placement and after the clock tree the figures are the flow's estimates, and after routing they come from extracted parasitics.
Area is the level's own standard-cell area without fill and taps, and the die area follows in brackets.
The records beside this file give the paths, the diagnosis and the fix of each run.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 8 6 8 6 6 14 14

   * - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile
     - b1ee457
     - synthesis, C = 4
     - +4 (est.)
     -
     -
     -
     -
     - 13,491 cells
     - ``2026-12-21_tile_trial_synthesis.rst``
   * - tile
     - 3d3e540
     - placement
     - +77.6
     - 0
     - -16.5
     -
     -
     - 15,156 cells
     - ``2026-12-21_tile_layout.rst``
   * - tile
     - 3d3e540
     - final
     - +52.4
     - 0
     - +9.8
     - 0
     - 0
     - 2,168 (3,548)
     - ``2026-12-21_tile_layout.rst``
   * - tile
     - 0617504
     - sign-off
     - +65.0
     - 0
     - +9.6
     -
     - clean
     - 2,168 (3,548)
     - ``2026-12-21_tile_signoff.rst``
   * - engine
     - 76c53cb
     - placement
     - +185.7
     - 0
     - -3.7
     -
     -
     - 3,506
     - ``2026-12-21_engine_first_layout.rst``
   * - engine
     - 76c53cb
     - clock tree
     - +61.6
     - 0
     - +10.0
     -
     -
     - 3,693
     - ``2026-12-21_engine_first_layout.rst``
   * - engine
     - 76c53cb
     - final
     - +95.8
     - 0
     - +7.1
     - 0
     - 0
     - 3,999 (96,037)
     - ``2026-12-21_engine_first_layout.rst``
   * - engine
     - abdc6d0
     - placement
     - +181.4
     - 0
     - -3.0
     -
     -
     - 3,515
     - ``2026-12-21_engine_scan_nets_and_views.rst``
   * - engine
     - abdc6d0
     - clock tree
     - +109.1
     - 0
     - +10.1
     -
     -
     - 3,692
     - ``2026-12-21_engine_power_grid.rst``
   * - engine
     - abdc6d0
     - final, new grid
     - +120.6
     - 0
     - +9.4
     - 0
     - 0
     - 4,011 (96,037)
     - ``2026-12-21_engine_power_grid.rst``
   * - tile
     - f2c0970
     - sign-off after RTL freeze
     - +65.0
     - 0
     - +9.6
     -
     - clean
     - 2,168 (3,548)
     - ``2026-12-21_tile_signoff.rst``
   * - engine
     - f2c0970
     - sign-off after RTL freeze
     - +123.9
     - 0
     - +9.3
     - 0
     - clean
     - 4,011 (96,037)
     - ``2026-12-21_engine_signoff.rst``
   * - engine
     - 73a61e6
     - routed with HOLD_SLACK_MARGIN = -20, before the ECO stage
     - +159.1
     - 0
     - -13.3
     -
     - 0
     - 3,743 (96,037)
     - ``2026-12-21_post_route_eco.rst``
   * - engine
     - 73a61e6
     - the same after the ECO stage
     - +160.9
     - 0
     - +2.5
     -
     - 0
     - 3,849 (96,037)
     - ``2026-12-21_post_route_eco.rst``
   * - engine
     - 73a61e6
     - sign-off's slack check after the ECO stage
     - +165.7
     - 0
     - +3.2
     -
     -
     - 3,849 (96,037)
     - ``2026-12-21_post_route_eco.rst``
   * - tile
     - 73a61e6
     - ECO stage, nothing to fix
     - +52.4
     - 0
     - +9.8
     -
     - 0
     - 2,168 (3,548)
     - ``2026-12-21_post_route_eco.rst``
   * - engine
     - 73a61e6
     - ECO stage, nothing to fix
     - +123.6
     - 0
     - +9.4
     -
     - 0
     - 4,011 (96,037)
     - ``2026-12-21_post_route_eco.rst``
   * - tile
     - e6388f8
     - release sign-off, tile testbench as design bench
     - +65.0
     - 0
     - +9.6
     -
     - clean
     - 2,168 (3,548)
     - ``2026-12-21_tile_release_bench.rst``
   * - engine
     - 26bfa54
     - power and drop, worst phase of the bump grid
     -
     -
     -
     -
     -
     - 4,011 (96,037)
     - ``2026-12-21_ir_activity_and_bumps.rst``
   * - engine
     - 0133085
     - intake error-bit fix: design, bench, coverage and mutants (27 of 30, 18 of 20, 99.2% of lines)
     -
     -
     -
     -
     -
     -
     - ``2026-12-21_intake_error_flags.rst``
   * - tile
     - 6ec663e
     - release 1.0: clean rebuild, sign-off under the release bars
     - +65.0
     - 0
     - +9.6
     - 0
     - clean
     - 2,168 (3,548)
     - ``2026-12-21_release_1.0.rst``
   * - engine
     - 6ec663e
     - release 1.0: clean rebuild, sign-off under the release bars
     - +137.5
     - 0
     - +8.5
     - 0
     - clean
     - 3,955 (96,037)
     - ``2026-12-21_release_1.0.rst``
   * - tile
     - 6ec663e
     - hold-repair cells measured by class (scripts at 76b4614): 1,268, 992 of them on inputs
     - +65.0
     - 0
     - +9.6
     - 0
     - clean
     - 2,168 (3,548)
     - ``2026-12-21_hold_repair_baseline.rst``
   * - engine
     - 6ec663e
     - hold-repair cells measured by class: 3,234; global-route repair trials from its tree database
     - +137.5
     - 0
     - +8.5
     - 0
     - clean
     - 3,955 (96,037)
     - ``2026-12-21_hold_repair_baseline.rst``
   * - tile
     - 7d0a9b5
     - hold repair of missed ends with delay cells, margin 5 ps, input budget 0 ps: routed, 285 repair cells
     - +62.8
     - 0
     - +3.4
     - 0
     - clean
     - 2,083 (3,548)
     - ``2026-12-21_release_1.1.rst``
   * - engine
     - 7d0a9b5
     - the same at margin 3 ps, on the new tile: routed, 542 repair cells; electrical failed on an unbuffered input port
     - +150.5
     - 0
     - +3.2
     - 0
     - clean
     - 3,741 (96,037)
     - ``2026-12-21_release_1.1.rst``
   * - tile
     - dc1360f
     - release 1.1: clean rebuild, sign-off under the release bars; 285 hold-repair cells
     - +62.8
     - 0
     - +3.4
     - 0
     - clean
     - 2,083 (3,548)
     - ``2026-12-21_release_1.1.rst``
   * - engine
     - dc1360f
     - release 1.1: clean rebuild, sign-off under the release bars; 543 hold-repair cells
     - +140.8
     - 0
     - +3.1
     - 0
     - clean
     - 3,734 (96,037)
     - ``2026-12-21_release_1.1.rst``
   * - engine (ECO)
     - f545c79
     - release 1.2: ECO on release 1.1's routed engine, sign-off under the release bars; 34 cells added, 0 moved, 102 nets rerouted
     - +140.6
     - 0
     - +3.1
     - 0
     - clean
     - 3,738 (96,037)
     - ``2026-12-22_release_1.2.rst``
   * - tile
     - b1b46ed
     - 900 MHz attempt 1: release 1.2's tile timed at 1.111 ns, then synthesis at 1.111 ns aiming at 92% (leak price 0.025), final, outline from the netlist
     - -84.9 before, +88.4 after (at 1.111)
     - -20,864 before, 0 after
     - +3.9
     - 0
     -
     - 60.804 x 61.290 um die, off the outline
     - ``2026-12-22_tile_900_synthesis.rst``
   * - tile
     - 30a74d5
     - the same netlist on the released outline, final; sign-off at both grades
     - +232.0 / +93.0 (1.25 / 1.111)
     - 0
     - +2.2
     - 0
     - clean
     - 2,181 (3,548)
     - ``2026-12-22_tile_900_synthesis.rst``
   * - tile
     - 0a0e075
     - release 1.3: clean rebuild, sign-off at both grades under the release bars; 233 hold-repair cells
     - +232.0 / +93.0 (1.25 / 1.111)
     - 0
     - +2.2
     - 0
     - clean
     - 2,181 (3,548)
     - ``2026-12-22_release_1.3.rst``
   * - engine
     - 0a0e075
     - release 1.3: clean rebuild, sign-off at both grades under the release bars; 477 hold-repair cells
     - +172.0 / +33.0 (1.25 / 1.111)
     - 0
     - +0.2
     - 0
     - clean
     - 3,738 (96,037)
     - ``2026-12-22_release_1.3.rst``
   * - engine
     - e79e243
     - release 1.3 rebuilt on a newly set-up machine: sign-off at both grades under the release bars, every figure equal to the release run's
     - +172.0 / +33.0 (1.25 / 1.111)
     - 0
     - +0.2
     - 0
     - clean
     - 3,738 (96,037)
     - ``2026-12-22_rebuild_1.3.rst``
   * - engine pair
     - e79e243
     - two abutted engines timed from the views at SS and FF, both grades
     - +240.2 / +204.3 (a to b / b to a, 1.111)
     -
     - +148.3
     -
     -
     -
     - ``2026-12-22_abutment_timing.rst``
   * - tile
     - f545c79
     - release 1.2's tile laid out again, timed at 1.111 ns; 58.0% of the core
     - -89.1 (1.111)
     -
     - +3.8
     -
     -
     - 2,083 (3,548)
     - ``2026-12-22_tile_area_attempts.rst``
   * - tile
     - 0df6f21
     - release 1.3's tile laid out again at 1.111 ns; 61.0% of the core
     - +86.4 (1.111)
     - 0
     - +2.9
     -
     -
     - 2,181 (3,548)
     - ``2026-12-22_tile_area_attempts.rst``
   * - tile
     - 6052de5
     - attempt 1, synthesis aims 1 to 1.3 (six layouts); 59.0% to 57.7%
     - +25.4 to +31.4 (1.111)
     - 0
     - +3.1 to +4.6
     -
     -
     - 2,104 to 2,154
     - ``2026-12-22_tile_area_attempts.rst``
   * - tile
     - 6052de5
     - attempt 2, aim 1.2 and 100 ps of synthesis margin on three cones; 58.1%
     - +27.7 (1.111)
     - 0
     - +3.9
     -
     -
     - 2,115 (3,548)
     - ``2026-12-22_tile_area_attempts.rst``
   * - tile
     - 6052de5
     - attempt 3, aim 1.2 at the highest effort (chosen); 57.4%
     - +32.7 (1.111)
     - 0
     - +3.2
     -
     -
     - 2,118 (3,548)
     - ``2026-12-22_tile_area_attempts.rst``
   * - tile
     - 1588e13
     - RVT and the tree stage's recovery at 25 ps; 16.1 uW; sign-off PASS but record, the LEF changed
     - +21.1 (1.111)
     - 0
     - +6.3
     -
     -
     - 2,106 (3,548)
     - ``2026-12-22_tile_area_attempts.rst``
   * - tile
     - fcceb0a
     - LVT and SLVT, recovery from SLVT to LVT at 25 ps (released); 24.8 uW; sign-off PASS at both grades
     - +24.8 (1.111)
     - 0
     - +3.1
     -
     -
     - 2,118 (3,548)
     - ``2026-12-22_tile_area_attempts.rst``
   * - tile
     - 0d51fff
     - release 1.4: clean rebuild, sign-off at both grades under the release bars; 57.4% of the core; 265 hold-repair cells
     - +170.6 / +31.6 (1.25 / 1.111)
     - 0
     - +3.8
     - 0
     - clean
     - 2,118 (3,548)
     - ``2026-12-22_release_1.4.rst``
   * - engine
     - 0d51fff
     - release 1.4: clean rebuild, sign-off at both grades under the release bars; 659 hold-repair cells
     - +183.5 / +44.5 (1.25 / 1.111)
     - 0
     - +0.8
     - 0
     - clean
     - 3,749 (96,037)
     - ``2026-12-22_release_1.4.rst``
   * - tile
     - 024eb82
     - spare trial: 28 clusters; the placed tile passed equivalence, sign-off's logic group and early run, then routed and signed off at both grades, the record written
     - +171.8 / +32.8 (1.25 / 1.111)
     - 0
     - +3.2
     - 0
     - clean
     - 2,176 (3,548)
     - ``2026-12-22_spare_trials.rst``
   * - engine
     - 024eb82
     - spare trial: 37 clusters, every register within 42.4 um, 11 clusters beside the control units; signed off at both grades, the record written
     - +187.4 / +48.4 (1.25 / 1.111)
     - 0
     - +0.2
     - 0
     - clean
     - 3,836 (96,037)
     - ``2026-12-22_spare_trials.rst``
   * - tile
     - 73e981a
     - release 1.5: clean rebuild, sign-off at both grades under the release bars; 28 spare clusters, 57.4% of the core; 265 hold-repair cells
     - +171.8 / +32.8 (1.25 / 1.111)
     - 0
     - +3.2
     - 0
     - clean
     - 2,176 (3,548)
     - ``2026-12-22_release_1.5.rst``
   * - engine
     - 73e981a
     - release 1.5: clean rebuild, sign-off at both grades under the release bars; 37 spare clusters; 644 hold-repair cells
     - +187.4 / +48.4 (1.25 / 1.111)
     - 0
     - +0.2
     - 0
     - clean
     - 3,836 (96,037)
     - ``2026-12-22_release_1.5.rst``
   * - engine
     - 5239a21
     - release 1.6 ECO trial on release 1.5's routed engine: 8 spares bound, 18 nets routed at M6 and below, frozen passing with 0 cells changed; both ECO configurations signed off, the record written
     - +187.4 / +48.4 (1.25 / 1.111)
     - 0
     - +0.2
     - 0
     - clean
     - 3,836 (96,037)
     - ``2026-12-23_eco_trials.rst``
   * - engine
     - 3707900
     - release 1.6: clean rebuild of release 1.5 and its sign-off, the ECO, and sign-off of both ECO configurations under the release bars; 18 nets rerouted, M7 to M9 unchanged
     - +187.4 / +48.4 (1.25 / 1.111)
     - 0
     - +0.2
     - 0
     - clean
     - 3,836 (96,037)
     - ``2026-12-23_release_1.6.rst``
   * - tile C4
     - d4a33bb
     - synthesis of the four-column derivative, C = 4, at 1.25 ns; core 52.110 x 52.380 um sized at 58.0% of the netlist with scan twins
     -
     -
     -
     -
     -
     - 11,482 cells, 1,582.8 with scan twins (2,843.5)
     - ``2026-12-23_c4_trial_synthesis.rst``
   * - engine C4
     - d4a33bb
     - synthesis of the derivative's own logic; outline 262.656 x 308.880 um from the tile's LEF
     -
     -
     -
     -
     -
     - 15,343 cells (81,129.2)
     - ``2026-12-23_c4_trial_synthesis.rst``
   * - tile C4
     - f78228a
     - first full pass: routed, sign-off PASS without the release bars (26 checks), every own check passing
     - +32.1 (1.25)
     - 0
     - +3.5
     - 0
     - clean
     - 1,719.7 (2,843.5)
     - ``2026-12-23_c4_first_pass.rst``
   * - engine C4
     - f78228a
     - first full pass: routed, sign-off PASS without the release bars (29 checks), every own check passing; flat setup +26.4, hold +3.0
     - +168.8 (1.25)
     - 0
     - +2.5
     - 0
     - clean
     - 3,598.2 (81,129.2)
     - ``2026-12-23_c4_first_pass.rst``
   * - engine C4
     - f78228a
     - bump phases on the derivative's grid: 26 runs of sign-off's power and drop checks; VDD (37, 47), VSS (34.832, 17) um, 1.71% / 1.77%
     -
     -
     -
     -
     -
     -
     - ``2026-12-23_c4_bump_phases.rst``
   * - both C4
     - 1bf7220
     - function groups of the derivative: 12 engine runs at 98.39%, stuck START_REFUSED failing 6 runs; mutants tile 30 of 30, engine 27 of 30 after directed rounding tests
     -
     -
     -
     -
     -
     -
     - ``2026-12-23_c4_function.rst``

CI from a clean clone with an empty HOME (``bash .ci/run``) at commit 332bb55 passed in 680 s: model tests 19 s, sign-off's function groups at both levels side by side 549 s, the tile through placement with its checks 29 s, equivalence of the placed tile 7 s, and sign-off's early runs 75 s.
At commit 6ec663e, with the unit benches and the two-engine test added and the release run sharing the machine, it passed in 1,040 s: model tests 24 s, unit benches 207 s, two-engine test 46 s, function groups 618 s, tile through placement 38 s, equivalence 9 s, and early runs 93 s.
At commit fdd0e0b, with the script tests added and release 1.1's run sharing the machine, it passed in 1,057 s: model tests 29 s, script tests 2 s, unit benches 224 s, two-engine test 55 s, function groups 620 s, tile through placement 32 s, equivalence 8 s, and early runs 81 s.
At commit dc1360f, release 1.1's, with its release run sharing the machine, it passed in 856 s: model tests 21 s, script tests 1 s, unit benches 146 s, two-engine test 34 s, function groups 546 s, tile through placement 27 s, equivalence 6 s, and early runs 72 s.
At commit f545c79, release 1.2's, on another machine, with the ECO's function groups added and its release run sharing the machine, it passed in 971 s: model tests 20 s, script tests 2 s, unit benches 172 s, two-engine test 34 s, function groups 561 s, the ECO's function groups 57 s, tile through placement 29 s, equivalence 8 s, and early runs 81 s.
At commit 1ba5db9, after release 1.2 (script tests for the net count added), alone on the machine but for a picture run, it passed in 1,137 s: model tests 22 s, script tests 2 s, unit benches 232 s, two-engine test 48 s, function groups 617 s, the ECO's function groups 77 s, tile through placement 36 s, equivalence 9 s, and early runs 90 s; that is within 2 minutes of the 20-minute limit.
At commit 0a0e075, release 1.3's, beside its release run on 15 shared cores, it passed in 1,394 s, over the limit (``2026-12-22_release_1.3.rst``).
At commit e79e243, after release 1.3, with the engine's function groups on 11 cores and the tile's on 4, alone on a newly set-up machine, it passed in 946 s: model tests 20 s, script tests 3 s, unit benches 201 s, two-engine test 47 s, function groups 489 s (the engine's mutants 470 s), tile through placement 46 s, equivalence 11 s, and early runs 122 s.
At commit 2077cd1, after release 1.4's run (the tile synthesized at the highest effort, and the floorplan's script test added), alone on the machine, it passed in 912 s: model tests 32 s, script tests 4 s, unit benches 199 s, two-engine test 37 s, function groups 455 s, tile through placement 57 s, equivalence 9 s, and early runs 112 s. Only documents and records changed after it.
At commit 3dff6dc, after release 1.5's run (the spare inventory, scan, base digest and manifest script tests added, and the placed tile carrying its spares), alone on the machine, it passed in 810 s: model tests 18 s, script tests 5 s, unit benches 153 s, two-engine test 35 s, function groups 428 s, tile through placement 54 s, equivalence 8 s, and early runs 106 s. After it only a bad input of one script test (a path in place of the file name that the base digest refuses), an optional list of clusters that the spare inventory writes, and the records changed; ``make script-test`` passed on them, and the inventory passed on the release run's databases.
At commit 0d32881, the last before this line, alone on the machine, it passed in 840 s: model tests 20 s, script tests 5 s, unit benches 171 s, two-engine test 32 s, function groups 430 s, tile through placement 60 s, equivalence 10 s, and early runs 109 s.
At commit 3707900, release 1.6's, after its release run and alone on the machine, with sign-off's function groups (bench, coverage, mutants) on the ECO's configuration in place of the engine's and lock and design on the engine and on every 900 MHz configuration, it passed in 864 s: model tests 19 s, script tests 9 s, unit benches 164 s, two-engine test 36 s, function groups 462 s, tile through placement 52 s, equivalence 8 s, and early runs 111 s. Only documents and records changed after it.
At commit d95e8d3, with coverage and mutants on the derivative's two configurations in place of the ECO's and the released tile's, lock, design and bench on the six released configurations, and the derivative's tile flow, equivalence and early runs side by side with the released ones, alone on a newly set-up machine, it passed in 846 s: model tests 26 s, script tests 8 s, unit benches 142 s, two-engine test 35 s, function groups 477 s, both tiles through placement 50 s, equivalence 7 s, and early runs of both designs 98 s.
