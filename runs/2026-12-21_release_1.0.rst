Release 1.0: one clean rebuild under the release bars
=====================================================

Run: ``make signoff handoff RELEASE=1`` in a fresh clone of commit 6ec663e, with an empty build folder, 8 threads for the layout and 8 for sign-off.
It synthesized and laid out both levels from the RTL through the post-route ECO stage to GDS, ran the whole sign-off of the tile and then of the engine with ``--release``, ran the project's own checks, and built and checked the hand-off views.
It ended with exit 0 after 1 hour 25 minutes, with CI running beside it for the first 17.

At the release bars only each level's own testbench counts for coverage and mutants, nothing may stand open, and the record check compares the run's figures with ``runs/signoff.csv``.
That file was written by a whole rebuild of commit 26bfa54 with ``--record`` (without the release bars), whose layouts and figures this run repeated exactly.

Runs before this one
--------------------

The first release runs, on the layouts of the earlier sign-off, passed the engine and failed the tile on its control mutants alone (13 of 20 against 14), because the tile's design bench was then the engine testbench.
The tile testbench now plays the model's streams at the tile's own ports and is the tile's design bench (``2026-12-21_tile_release_bench.rst``).
A check of the interface against the RTL then found review finding S6, fixed in the intake before this run (``2026-12-21_intake_error_flags.rst``).
The tile's power moved from 5.27 to 6.63 mW with its new workload run, and the engine's drop is now taken at the worst phase of the bump grid (``2026-12-21_ir_activity_and_bumps.rst``), so both levels were recorded again before this run.

Sign-off
--------

.. code-block:: text

   PASS  bench        9 of 9 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 297 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mac_utilization_pct=99.42 bench_cycles=5177 synth_cells=14453 die_area_um2=3547.6 core_area_um2=3420.1 cell_area_um2=2167.9 wire_length_um=54043 power_mw=6.6279 period_ns=1.25 setup_slack_ns=0.06496 hold_slack_ns=0.009622 timed_endpoints=7762 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  ir           2 of 2 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 1823 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mac_utilization_pct=98.31 synth_cells=16219 die_area_um2=96037 core_area_um2=95439 cell_area_um2=3955.3 wire_length_um=2.2524e+05 power_mw=126.5 period_ns=1.25 setup_slack_ns=0.13746 hold_slack_ns=0.008478 timed_endpoints=31802 exceptions=7 excepted_endpoints=264 max_delays_ns=1.25
   SIGNOFF PASS gemm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check of both levels passed too, lock included.

=====================================  ===================  ===================
Figure (sign-off)                      gemm_tile            gemm_engine
=====================================  ===================  ===================
setup, func, SS                        +65.0 ps             +137.5 ps
hold, func, FF                         +9.6 ps              +8.5 ps
setup, shift, FF                       +9,318 ps            +1,065.3 ps
mutants, all / control                 28 of 30 / 17 of 20  27 of 30 / 18 of 20
lines / branches                       96.0% / 98.1%        99.2% / 99.4%
power, TT, sustained workload          6.63 mW              126.5 mW
drop, VDD / VSS                        0.28% / 0.34%        2.06% / 1.73%
cells at synthesis / placed            14,453 / 16,472      16,219 / 27,451
=====================================  ===================  ===================

The whole engine has 16 x 16,472 + 27,451 = 291,003 placed cells.
The ECO stage found nothing to fix at either level and passed the routed databases on unchanged.

Own checks and views
--------------------

.. code-block:: text

   vt_share: PASS, SLVT share tile 4.7%, engine own 2.0%, whole 4.4% (limit 28%)
   scan_shift: PASS, 2 chains, 64 bits through each
   scan_shift: PASS, 9 chains, 64 bits through each
   xcheck: PASS, 7 control outputs known in 400 core and 290 fabric cycles
   flat_timing func/slow core_clk: worst setup slack 58.6 ps, worst hold slack 26.5 ps
   flat_timing func/slow fabric_clk: worst setup slack 355.7 ps, worst hold slack 32.5 ps
   flat_timing func/fast: PASS, setup 252.7 ps, hold 8.5 ps, tile-to-tile hold 54.2 ps (u_tile_1_1 to u_tile_2_1)
   flat_timing func/fast fabric_clk: worst setup slack 632.0 ps, worst hold slack 9.7 ps
   flat_timing shift/slow fabric_clk: worst setup slack 900.3 ps, worst hold slack 32.5 ps
   flat_timing shift/fast fabric_clk: worst setup slack 1063.1 ps, worst hold slack 9.7 ps
   clock_latency slow: PASS, core_clk 34754 registers, latency 336.2 to 372.0 ps, mean 358.2 ps, skew 35.9 ps; fabric_clk 219 registers, latency 91.4 to 94.2 ps, mean 92.8 ps, skew 2.7 ps; tile clock pins spread 9.2 ps
   clock_latency fast: PASS, core_clk 34754 registers, latency 197.4 to 221.1 ps, mean 212.1 ps, skew 23.8 ps; fabric_clk 219 registers, latency 51.6 to 54.5 ps, mean 53.0 ps, skew 2.9 ps; tile clock pins spread 11.8 ps
   check_floorplan: PASS
   131 pin pairs and 16 tiles checked, 1218 pins against the pin order and LEF, 0 faults
   view_manifest: PASS, 10 views of gemm_engine version 1.0, commit 6ec663e1edf13ef77d49cb85b6db56a4ee747cef match the manifest
   model_vs_routed tile slow: PASS, 872 paths, worst difference -0.5 ps (out {act_out_data[7]} setup)
   model_vs_routed engine slow: PASS, 2411 paths, worst difference -0.8 ps (out {scan_out[0]} setup)
   model_vs_routed engine typical: PASS, 2411 paths, worst difference -0.7 ps (out {east_act_data[118]} setup)
   model_vs_routed engine fast: PASS, 2411 paths, worst difference -0.7 ps (out {east_act_data[101]} setup)

The tile's views read within 0.4 ps of routed timing at TT and FF.
Compared with the last sign-off on the frozen RTL, the rebuilt engine has 35 more cells at synthesis, 0.9 ps less hold at FF in flat timing (8.5 ps against 9.4 ps) and 6.3 ps more insertion delay (372.0 ps against 365.7 ps); setup at SS rose from +123.9 to +137.5 ps in sign-off.

Not run
-------

Sign-off's faults check has no ``[[fault]]`` entry, and the kit has no antenna rules.
No timing of two abutted engines was run, and the engine's power counts every tile at the power of the tile testbench's workload run.
