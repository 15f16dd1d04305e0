Release 1.3: release 1.2 folded into the RTL, and a 900 MHz grade on the same layout
======================================================================================

Run: ``make signoff handoff RELEASE=1`` in a fresh clone of commit 0a0e075, with an empty build folder, 8 threads for the layout and 7 for each of two sign-off runs side by side.
It built the tile and the engine from the RTL through the post-route ECO stage to GDS, once each, closed at a ``core_clk`` period of 1.111 ns; signed off the tile under both grades (``gemm_tile``, ``gemm_tile_900``) and then the engine under both (``gemm_engine``, ``gemm_engine_900``), each with ``--release``; ran the project's own checks, the timed ones once for each grade; and built and checked the hand-off views.
It ended with exit 0 after 1 hour and 17 minutes (4,597 s): about 13 minutes to both tiles signed off, 39 more to both engines signed off, and the last 27 in the project's checks and the views.
CI (``bash .ci/run`` in another clean clone of 0a0e075, empty HOME) ran beside it: it passed in 1,394 s, 822 s of them in sign-off's function groups, where the engine's mutants took 800 s on 7 cores and the tile's 164 s. That is over the 20-minute limit, with the two runs sharing 15 cores; CI's time alone, after the function groups' cores were shared out anew, is in ``runs/runs.rst``.

The layout is the one of ``runs/2026-12-22_tile_900_synthesis.rst`` (attempt 1, the first and only attempt needed), rebuilt: ``record`` passed at all four configurations against ``runs/signoff.csv``, which commit 102b2b7 wrote from sign-off runs on that layout, so the figures are those of that build.
An engine laid out with 6 threads and one with 8 gave the same DEF, byte for byte.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_mac_utilization_pct=99.42 bench_cycles=5177 synth_cells=15550 die_area_um2=3547.6 core_area_um2=3420.1 cell_area_um2=2180.5 wire_length_um=54559 power_mw=6.672 period_ns=1.25 setup_slack_ns=0.232 hold_slack_ns=0.002229 timed_endpoints=7762 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS gemm_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... power_mw=7.4959 period_ns=1.111 setup_slack_ns=0.092997 hold_slack_ns=0.002229 ...
   SIGNOFF PASS gemm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_mac_utilization_pct=98.31 synth_cells=16785 die_area_um2=96037 core_area_um2=95439 cell_area_um2=3738.3 wire_length_um=2.2377e+05 power_mw=126.45 period_ns=1.25 setup_slack_ns=0.172 hold_slack_ns=0.00021 timed_endpoints=31818 exceptions=7 excepted_endpoints=268 max_delays_ns=1.25
   SIGNOFF PASS gemm_engine_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=141.64 period_ns=1.111 setup_slack_ns=0.033004 hold_slack_ns=0.00021 ... max_delays_ns=1.111

   (each engine configuration)
   PASS  levels       ... gemm_tile | build/signoff/gemm_tile_900/report.json says PASS      (gemm_engine_900)
   PASS  power        ... note: each gemm_tile counts with the 7.496 mW of its own run        (gemm_engine_900)
   PASS  record       16 of 16 items passed

Both grades sign off the same GDS, DEF and netlist at each level; only the limits, the design file (the bench's period) and the functional ``core_clk`` period differ.
``gemm_engine_900``'s ``levels`` check read ``build/signoff/gemm_tile_900/report.json`` (PASS), and its ``power`` check counted each of the 16 tiles at 7.496 mW, that run's power (review finding F1); ``gemm_engine``'s read ``build/signoff/gemm_tile/report.json`` and 6.672 mW.
Both 900 MHz configurations ran their benches at 1.111 ns, and ``power`` and ``ir`` passed with the workload at that period (F2).
``gemm_engine_900``'s ``sdc`` check passed with the longest ``set_max_delay`` at 1.111 ns (F3).
At the release bars each level's own testbench caught the same mutants at both grades: tile 28 of 30 and 17 of 20 control mutants, 96.04% of lines; engine 27 of 30 and 18 of 20, 99.16% of lines and 99.44% of branches, with the same survivors as release 1.2.

Timing
------

Sign-off's worst slacks, in ps (SS for setup, FF for hold):

=======================================  ===============  ===============  ===============
Figure                                   release 1.2      1.3, 800 MHz     1.3, 900 MHz
=======================================  ===============  ===============  ===============
tile setup, func, SS                     +62.8            +232.0           +93.0
tile hold, func, FF                      +3.4             +2.2             +2.2
engine setup, func, SS                   +140.6           +172.0           +33.0
engine output setup, func, SS            +178.1           +233.3           +94.3
engine hold, func, FF                    +3.1             +0.2             +0.2
engine hold, func, SS                    +15.6            +8.7             +8.7
=======================================  ===============  ===============  ===============

The tile's worst setup path is ``act_data[2]`` into the product exponent of PE (0, 0); the engine's is ``op_req_ready`` into ``u_operand_port.out_addr_q[34]``, with 296 ps inside the engine at 900 MHz; its worst output is ``west_act_ready`` from the core reset synchronizer.
The engine's worst hold, +0.2 ps at FF, is ``scan_in[2]`` into tile (0, 1)'s ``scan_in[0]``, timed by the tile's view.

Own checks
----------

The lines of the project's checks in the run's log; the timed checks ran once at each grade (``build/checks/grade_800``, ``grade_900``), the view and clock checks inside ``make handoff-check`` on the handed-off files.

.. code-block:: text

   vt_share: PASS, SLVT share tile 14.1%, engine own 1.8%, whole 13.1% (limit 28%)
   scan_shift: PASS, 2 chains, 64 bits through each                      (tile)
   scan_shift: PASS, 9 chains, 64 bits through each                      (engine, 34,963 registers)
   xcheck: PASS, 7 control outputs known in 400 core and 290 fabric cycles   (RTL, and the synthesized netlist)
   800 MHz:
   flat_timing func/slow: PASS, setup 151.6 ps, hold 10.1 ps
   flat_timing func/fast: PASS, setup 256.3 ps, hold 1.7 ps, tile-to-tile hold 38.9 ps (u_tile_2_1 to u_tile_3_1)
   flat_timing shift/slow: PASS, setup 855.0 ps, hold 10.1 ps
   flat_timing shift/fast: PASS, setup 1041.0 ps, hold 1.7 ps, tile-to-tile hold 52.0 ps (u_tile_2_2 to u_tile_2_3)
   900 MHz:
   flat_timing func/slow: PASS, setup 12.6 ps, hold 10.1 ps
   flat_timing func/fast: PASS, setup 117.3 ps, hold 1.7 ps, tile-to-tile hold 38.9 ps (u_tile_2_1 to u_tile_3_1)
   flat_timing shift/slow: PASS, setup 716.0 ps, hold 10.1 ps
   flat_timing shift/fast: PASS, setup 902.0 ps, hold 1.7 ps, tile-to-tile hold 52.0 ps (u_tile_2_2 to u_tile_2_3)
   both grades, the same lines:
   model_vs_routed tile slow / typical / fast: PASS, 872 paths, worst difference -0.6 / -0.4 / -0.4 ps
   model_vs_routed engine slow / typical / fast: PASS, 2411 paths, worst difference -0.8 / -0.7 / -0.6 ps
   clock_latency slow: PASS, core_clk 34756 registers, latency 332.2 to 372.9 ps, mean 363.1 ps, skew 40.7 ps; fabric_clk 221 registers, latency 76.5 to 82.3 ps, mean 80.1 ps, skew 5.7 ps; tile clock pins spread 4.3 ps
   clock_latency fast: PASS, core_clk 34756 registers, latency 193.4 to 224.9 ps, mean 216.2 ps, skew 31.5 ps; fabric_clk 221 registers, latency 40.7 to 47.0 ps, mean 44.6 ps, skew 6.3 ps; tile clock pins spread 9.2 ps

The worst flat ``core_clk`` setup at both grades is ``op_req_ready`` into ``u_operand_port.out_addr_q[34]``; in ``shift`` the worst is the crossing bound from the core's reset synchronizer into the fabric, one functional period of the grade (review finding F3).
The tile clock pins stay within 4.3 ps of each other at SS and 9.2 ps at FF, under the 20 ps of finding F4, and the tile-to-tile hold at FF is +38.9 ps.

Beside the run, on the same layout (build of commit 48363d6): the engine testbench's twelve runs passed in the four-state simulator at 1.25 ns and at 1.111 ns (``make bench-poppy``, ``BENCH_PERIOD_NS=1.111``), among them ``latency`` and ``stray``, which release 1.2 had run in Verilator only; and the equivalence tool proved the tile's synthesized and final netlists equal to the RTL (``make tile-equiv``).

Power, leakage and hold-repair cells
------------------------------------

==============================================  ===============  ===============  ===============
Figure                                          release 1.2      1.3, 800 MHz     1.3, 900 MHz
==============================================  ===============  ===============  ===============
tile power, TT, tile bench ``workload``         6.45 mW          6.672 mW         7.496 mW
tile leakage, TT                                26.2 uW          33.4 uW          33.4 uW
engine power, TT, ``workload_row``              123.07 mW        126.45 mW        141.64 mW
engine's own cells' leakage, TT                 0.297 mW         0.298 mW         0.298 mW
static drop, engine, VDD / VSS                  1.93% / 1.73%    1.95% / 1.73%    2.19% / 1.86%
static drop, tile, VDD / VSS                    0.28% / 0.33%    0.32% / 0.34%    0.36% / 0.38%
SLVT share, tile / engine's own / whole         10.8 / 1.7 / 9.9%  14.1 / 1.8 / 13.1%  the same layout
hold-repair cells, tile / engine's own          285 / 543        233 / 477        the same layout
cells at synthesis, tile / engine               14,453 / 16,180  15,550 / 16,785  the same
cell area, tile / engine (um2)                  2,082.8 / 3,738.2  2,180.5 / 3,738.3  the same
==============================================  ===============  ===============  ===============

Release 1.2's tile and hold-repair figures are release 1.1's, which release 1.2 did not change.
Hold-repair cells are counted by ``make hold-cells`` (``scripts/hold_cells.py``), after this run's sign-off, on the same build: of the tile's 233, 216 sit on its inputs and 15 on scan hops; of the engine's 477, 330 on its inputs, 71 on scan hops, 45 between its own registers and 18 at SRAM pins.
Leakage is the same at both grades, since the layout is; the tile's rose by 7.2 uW with its SLVT share (14.1% of its cells against 10.8%).
The flow's power recovery was not tried: it stops with two corners loaded (``tools/README.rst``).

Layout scripts changed for this release, and why
------------------------------------------------

- ``flow/gemm_tile/tile.mk``: the tile's synthesis at ``aim=0.92 leak_price=0.025``, because release 1.2's tile missed 1.111 ns by 84.9 ps on every PE stage, worst on the ripple of 20 full adders into ``product_exp[8]`` and on ``align_sub`` to ``sum_out[20]``; after the change those groups read +97.3 and +94.7 ps, and the partial-sum chain into ``align_small`` +87.5 ps (``runs/2026-12-22_tile_900_synthesis.rst``).
- ``flow/gemm_tile/floorplan.tcl``, ``config.mk`` and ``flow/common/check_floorplan.tcl``: the released outline, fixed, with a 62% ceiling on the netlist's share of the core, because the larger netlist had grown the die to 60.804 x 61.290 um under sizing by utilization.
- ``flow/common/grade.mk``: the layout closed at 1111 ps; ``constraints/*.sdc`` read the grade's period.
- ``flow/gemm_engine/engine.mk`` and ``views.tcl``: the views at version 1.3, with an SDC for each mode and grade and the grades in the manifest.
- The engine's own synthesis, floorplan, clock tree and repair settings are unchanged.

Hand-off
--------

``make handoff`` wrote the engine's views into ``build/gemm_engine/views`` and ``make handoff-check`` passed:

.. code-block:: text

   view_manifest: PASS, 12 views of gemm_engine version 1.3, commit 0a0e075d72393365b2a98663747f41cb53ec3a04 match the manifest
   view_manifest: PASS, gemm_engine.lef gemm_engine.pins equal views/release_1.2's apart from the version header
   131 pin pairs and 16 tiles checked, 1218 pins against the pin order and LEF, 0 faults

The twelve views are the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, ``gemm_engine_func_800.sdc``, ``gemm_engine_shift_800.sdc``, ``gemm_engine_func_900.sdc``, ``gemm_engine_shift_900.sdc`` and the pin order; the manifest lists them with the grades ``800 1.25`` and ``900 1.111``.
The grade SDCs differ only in the ``core_clk`` period and the ``set_max_delay`` bounds.

Release 1.2 at 800 MHz against release 1.3
------------------------------------------

========================================  ==================  ==================  ==================
Figure                                    1.2, 800 MHz        1.3, 800 MHz        1.3, 900 MHz
========================================  ==================  ==================  ==================
tile sign-off setup / hold (ps)           +62.8 / +3.4        +232.0 / +2.2       +93.0 / +2.2
engine sign-off setup / hold (ps)         +140.6 / +3.1       +172.0 / +0.2       +33.0 / +0.2
engine output setup (ps)                  +178.1              +233.3              +94.3
flat core_clk setup, SS / hold, FF (ps)   +55.9 / +2.2        +151.6 / +1.7       +12.6 / +1.7
flat fabric_clk setup func, SS (ps)       +302.8              +346.9              +346.9
flat tile-to-tile hold, FF (ps)           +19.5               +38.9               +38.9
insertion delay, SS / skew (ps)           385.1 / 35.1        372.9 / 40.7        the same
tile clock pin spread, SS / FF (ps)       13.8 / 18.2         4.3 / 9.2           the same
SLVT share, whole engine                  9.9%                13.1%               the same
hold-repair cells, tile / engine          285 / 543           233 / 477           the same
power, engine, TT (mW)                    123.07              126.45              141.64
leakage, tile / engine's own (uW)         26.2 / 297          33.4 / 298          the same
static drop, engine, VDD / VSS            1.93% / 1.73%       1.95% / 1.73%       2.19% / 1.86%
placed cells, whole engine                273,594             288,576             the same
========================================  ==================  ==================  ==================
