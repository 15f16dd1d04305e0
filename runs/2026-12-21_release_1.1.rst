Release 1.1: hold repair's area and power recovered
===================================================

Run: ``make signoff handoff RELEASE=1`` in a fresh clone of commit dc1360f, with an empty build folder, 8 threads for the layout and 8 for sign-off.
It synthesized and laid out both levels from the RTL through the post-route ECO stage to GDS, ran the whole sign-off of the tile and then of the engine with ``--release``, ran the project's own checks, and built and checked the hand-off views, running the view and clock-latency checks once each.
It ended with exit 0 after 59 minutes (3,529 s), with CI (``bash .ci/run`` in another clean clone of dc1360f, empty HOME) running beside it for its first 15 minutes; CI passed in 856 s.

A first release run of commit fdd0e0b had passed in the same way (3,773 s; CI 1,057 s).
Commit e9fe993 then moved the router's own option for hold repair out of ``flow/common/hold_repair.tcl`` into ``tools/tools.mk``, so that the layout scripts keep to OpenROAD's commands, and the release was run again at dc1360f.
Both runs gave the same DEF and netlists at both levels, the same sign-off figures and the same own-check lines; only the manifest's commit differs.

The RTL and the testbenches are release 1.0's (commit 6ec663e); the locked benches and vectors are unchanged and ``signoff lock`` passed.
The changes are in the layout flow and the tile's constraints (commits 7d0a9b5, eaa8e0b and e9fe993), from the causes found in ``2026-12-21_hold_repair_baseline.rst``:

- every hold repair, after the tree, at global route and in the ECO stage, pads only the ends that miss its margin, and may use the delay cells HB1xp67 to HB4xp67, which stay barred for every other step (``flow/common/hold_repair.tcl``);
- ``HOLD_SLACK_MARGIN`` is 5 ps in the tile and 3 ps in the engine, where it was 10 ps in both, and the tile's ECO hold margin is 3 ps;
- the tile's minimum input delay is 0 ps, where it was -20 ps (derivation in ``constraints/gemm_tile.sdc``);
- the engine buffers the input ports that the flow's port buffering leaves out, and keeps that buffer (``flow/common/port_buffers.tcl``): the first 1.1 layout of the engine lost ``east_act_ready``'s buffer and failed sign-off's electrical check on it, a port that release 1.0 had buffered only by chance.

``runs/signoff.csv`` was written by ``signoff run --record`` at both levels on the layouts of commit eaa8e0b (the tile's built at 8 threads, the engine's floorplan and placement at 7 and the rest at 8).
An engine rebuilt from synthesis at 8 threads in a separate folder gave byte-identical floorplan, placement, tree, routed and final databases, DEF and netlist, and both release runs gave the same final DEF at both levels.

Judged at global route
----------------------

The tile's first run with these changes (commit 7d0a9b5, 8 threads) had 254 repair cells after the tree and 31 more at global route, against 1,153 and 115 in release 1.0's logs, with setup at +46.1 ps and hold at +5.0 ps on global-route wires and the first routes' overflow (11 tracks on 11 edges) resolved.
The engine, on release 1.0's tile views, had 528 repair cells after the tree and 86 at global route, against 1,594 and 1,640, with the same overflow of the first routes as release 1.0 (9,807 tracks, resolved).
Both were then routed.

Sign-off
--------

.. code-block:: text

   PASS  slack        30 of 30 items passed, 56 s
   PASS  bench        9 of 9 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 326 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mac_utilization_pct=99.42 bench_cycles=5177 synth_cells=14453 die_area_um2=3547.6 core_area_um2=3420.1 cell_area_um2=2082.8 wire_length_um=52558 power_mw=6.4545 period_ns=1.25 setup_slack_ns=0.06282 hold_slack_ns=0.003371 timed_endpoints=7762 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  electrical   13 of 13 items passed, 77 s
   PASS  slack        42 of 42 items passed, 78 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 1397 s
   PASS  drc          3 of 3 items passed, 1529 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mac_utilization_pct=98.31 synth_cells=16186 die_area_um2=96037 core_area_um2=95439 cell_area_um2=3734.1 wire_length_um=2.2519e+05 power_mw=123.06 period_ns=1.25 setup_slack_ns=0.1408 hold_slack_ns=0.003139 timed_endpoints=31802 exceptions=7 excepted_endpoints=264 max_delays_ns=1.25
   SIGNOFF PASS gemm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check of both levels passed too, lock included.
At the release bars the mutant and coverage figures count each level's own testbench: tile 28 of 30 and 17 of 20 control mutants, 96.0% of lines; engine 27 of 30 and 18 of 20, 99.2% of lines, as in release 1.0.
Static drop: tile 0.28% on VDD and 0.33% on VSS (limit 0.5%), engine 1.93% and 1.73% (limit 2.5%), against 0.28% / 0.34% and 2.06% / 1.73% in release 1.0.

Before and after
----------------

Release 1.0's figures are from its release run (``2026-12-21_release_1.0.rst``) and, for the repair cells, from ``make hold-cells`` on that run's build (``2026-12-21_hold_repair_baseline.rst``).
Release 1.1's repair cells are from ``make hold-cells`` on the layouts of eaa8e0b, which this run reproduced byte for byte, with this run's sign-off power tables.
Power is sign-off's, at TT on the sustained row walk; the engine's counts each tile at the tile's own run.

=============================================  ==============  ==============  ==============  ==============
Figure                                         tile 1.0        tile 1.1        engine 1.0      engine 1.1
=============================================  ==============  ==============  ==============  ==============
cells at synthesis                             14,453          14,453          16,219          16,186
placed cells (standard cells, no fill or tap)  16,472          15,544          27,451          24,856
hold-repair cells                              1,268           285             3,234           543
- on scan hops                                 253             44              807             69
- on chain hops across the level's edge        8               2               50              12
- on the level's inputs                        992             239             1,114           400
- into SRAM pins                               0               0               123             3
- from tile outputs                            0               0               844             0
- on register-to-register paths                15              0               216             59
- to output ports                              0               0               80              0
other cells made delay cells by hold repair    0               54              0               0
area of the hold-repair cells                  98.7 um2        20.3 um2        267.6 um2       46.1 um2
cell area                                      2,167.9 um2     2,082.8 um2     3,955.3 um2     3,734.1 um2
power, TT                                      6.628 mW        6.454 mW        126.50 mW       123.06 mW
- leakage (the engine: its own cells)          22.4 uW         26.2 uW         302.7 uW        297.0 uW
- in hold-repair cells                         204 uW          25.5 uW         531 uW          37.4 uW
setup, func, SS (sign-off)                     +65.0 ps        +62.8 ps        +137.5 ps       +140.8 ps
hold, func, FF (sign-off)                      +9.6 ps         +3.4 ps         +8.5 ps         +3.1 ps
=============================================  ==============  ==============  ==============  ==============

Over the whole engine, with 16 tiles: 291,003 placed cells became 273,560 (-6.0%), and 23,522 hold-repair cells became 5,103 (-78%).
The job's target was at most half of release 1.0's repair cells at each level: the tile has 22% of them and the engine's own logic 17%.
The 54 tile input buffers that hold repair resized into delay cells are counted apart; with them the tile's repair changed 339 cells.

Leakage is the one figure that rose: 26.2 uW against 22.4 uW in the tile, 0.72 mW against 0.66 mW over the engine at TT.
The tile now has 3,000 SLVT cells against 1,351 (10.8% of its cells against 4.7%).
In release 1.0 the repair after the tree resized 2,982 cells, 2,127 of them to another threshold voltage, while hold failed on 712 ends; in 1.1 it resized 755, 485 of them, with hold failing on 306 ends that only miss.
So release 1.0's repair had traded SLVT for LVT cells along hold-failing paths, and 1.1's has fewer of those paths to work on.
This is our reading of the two logs; the router's log does not say why it swaps.
The flow's power-recovery step at global route, which could give the slack back as leakage, stops with an error of the timer when two corners are loaded (``tools/README.rst``), and was not used.

Timing, clocks and views
------------------------

.. code-block:: text

   vt_share: PASS, SLVT share tile 10.8%, engine own 1.7%, whole 9.9% (limit 28%)
   scan_shift: PASS, 2 chains, 64 bits through each
   scan_shift: PASS, 9 chains, 64 bits through each
   xcheck: PASS, 7 control outputs known in 400 core and 290 fabric cycles
   check_floorplan: utilization 59.7%, 15156 cells, 11.1% SLVT; chains 908 and 908 flops long
   flat_timing func/slow: PASS, setup 55.9 ps, hold 15.6 ps
   flat_timing func/slow fabric_clk: worst setup slack 367.0 ps, worst hold slack 27.0 ps
   flat_timing func/fast: PASS, setup 243.2 ps, hold 2.2 ps, tile-to-tile hold 19.5 ps (u_tile_0_2 to u_tile_1_2)
   flat_timing func/fast fabric_clk: worst setup slack 631.7 ps, worst hold slack 6.7 ps
   flat_timing shift/slow fabric_clk: worst setup slack 1082.0 ps, worst hold slack 27.0 ps
   flat_timing shift/fast: PASS, setup 1132.3 ps, hold 2.2 ps, tile-to-tile hold 36.1 ps (u_tile_1_1 to u_tile_1_2)
   131 pin pairs and 16 tiles checked, 1218 pins against the pin order and LEF, 0 faults
   view_manifest: PASS, 10 views of gemm_engine version 1.1, commit dc1360f417e9d416dac0621a0cc2f8721c1f4964 match the manifest
   model_vs_routed tile slow: PASS, 872 paths, worst difference -0.6 ps (out {act_out_data[29]} setup)
   model_vs_routed engine slow: PASS, 2411 paths, worst difference -0.9 ps (out {east_act_data[80]} hold)
   model_vs_routed engine typical: PASS, 2411 paths, worst difference -0.8 ps (out {east_act_data[8]} setup)
   model_vs_routed engine fast: PASS, 2411 paths, worst difference -0.5 ps (out {east_act_data[109]} hold)
   clock_latency slow: PASS, core_clk 34754 registers, latency 350.0 to 385.1 ps, mean 369.5 ps, skew 35.1 ps; fabric_clk 219 registers, latency 100.7 to 102.7 ps, mean 101.7 ps, skew 2.0 ps; tile clock pins spread 13.8 ps
   clock_latency fast: PASS, core_clk 34754 registers, latency 208.4 to 237.5 ps, mean 223.7 ps, skew 29.1 ps; fabric_clk 219 registers, latency 56.1 to 59.6 ps, mean 57.8 ps, skew 3.5 ps; tile clock pins spread 18.2 ps

The tile's views read within 0.4 ps (TT) and 0.3 ps (FF) of routed timing.
The log holds six ``model_vs_routed`` verdicts and two ``clock_latency`` verdicts, each check once: ``own-checks`` leaves them to ``handoff-check`` when both goals are given (commit c7a74ca).
The ECO stage found nothing to fix at either level and passed the routed databases on unchanged.

==============================================  ====================  ====================
Own check (flat, 16 routed tiles)               release 1.0           release 1.1
==============================================  ====================  ====================
flat setup, func, SS                            +58.6 ps              +55.9 ps
flat hold, func, FF                             +8.5 ps               +2.2 ps
flat tile-to-tile hold, func, FF                +54.2 ps              +19.5 ps
flat ``fabric_clk`` setup SS / hold FF          +355.7 / +9.7         +367.0 / +6.7
insertion delay, ``core_clk``, SS               372.0 ps              385.1 ps
skew, ``core_clk``, SS / FF                     35.9 / 23.8 ps        35.1 / 29.1 ps
tile clock pins, spread SS / FF                 9.2 / 11.8 ps         13.8 / 18.2 ps
views against routed, worst                     0.8 ps                0.9 ps
SLVT share, tile / engine's own / whole         4.7 / 2.0 / 4.4%      10.8 / 1.7 / 9.9%
==============================================  ====================  ====================

Not run
-------

Sign-off's faults check has no ``[[fault]]`` entry, and the kit has no antenna rules.
No timing of two abutted engines was run, and the engine's power counts every tile at the power of the tile testbench's workload run.
The two-engine test (``make chain``) runs in CI, at the RTL; it does not see the layout.
