Release 1.4: the tile back to 58% of its core, with its leakage recovered
==========================================================================

Run: ``make signoff handoff RELEASE=1`` in a fresh clone of commit 0d51fff, with an empty build folder, 8 threads for the layout and 7 for each of two sign-off runs side by side.
It built the tile and the engine from the RTL through the post-route ECO stage to GDS, once each, closed at a ``core_clk`` period of 1.111 ns; signed off the tile under both grades (``gemm_tile``, ``gemm_tile_900``) and then the engine under both (``gemm_engine``, ``gemm_engine_900``), each with ``--release``; ran the project's own checks, the timed ones once for each grade; and built and checked the hand-off views.
It ended with exit 0 after 1 hour and 5 minutes (3,880 s): about 7 minutes to both tiles signed off, 33 more to both engines signed off, and the last 26 in the project's checks and the views.
CI (``bash .ci/run``) did not share the machine with it; its time alone is in ``runs/runs.rst``.

The layout is the one chosen in ``runs/2026-12-22_tile_area_attempts.rst`` (attempt 3 with the leakage recovery from SLVT to LVT), rebuilt: ``record`` passed at all four configurations against ``runs/signoff.csv``, which commit 2b8846a wrote from sign-off runs on that layout.
The tile's synthesized netlist, both levels' final netlists and the tile's routed DEF equal, byte for byte, those of the working build on which the record was written (built on 8 threads, as this run was).

Sign-off
--------

.. code-block:: text

   figures: bench_mac_utilization_pct=99.42 bench_cycles=5177 synth_cells=14329 die_area_um2=3547.6 core_area_um2=3420.1 cell_area_um2=2118.3 wire_length_um=53217 power_mw=7.2798 period_ns=1.111 setup_slack_ns=0.03155 hold_slack_ns=0.003845 timed_endpoints=7762 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS gemm_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_mac_utilization_pct=99.42 bench_cycles=5177 synth_cells=14329 die_area_um2=3547.6 core_area_um2=3420.1 cell_area_um2=2118.3 wire_length_um=53217 power_mw=6.479 period_ns=1.25 setup_slack_ns=0.17055 hold_slack_ns=0.003845 timed_endpoints=7762 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_mac_utilization_pct=98.31 synth_cells=16218 die_area_um2=96037 core_area_um2=95439 cell_area_um2=3748.6 wire_length_um=2.2562e+05 power_mw=138.1 period_ns=1.111 setup_slack_ns=0.044499 hold_slack_ns=0.0008 timed_endpoints=31818 exceptions=7 excepted_endpoints=268 max_delays_ns=1.111
   SIGNOFF PASS gemm_engine_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_mac_utilization_pct=98.31 synth_cells=16218 die_area_um2=96037 core_area_um2=95439 cell_area_um2=3748.6 wire_length_um=2.2562e+05 power_mw=123.29 period_ns=1.25 setup_slack_ns=0.1835 hold_slack_ns=0.0008 timed_endpoints=31818 exceptions=7 excepted_endpoints=268 max_delays_ns=1.25
   SIGNOFF PASS gemm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   (every configuration)
   PASS  record       16 of 16 items passed

Both grades sign off the same GDS, DEF and netlist at each level; only the limits, the design file (the bench's period) and the functional ``core_clk`` period differ.
``gemm_engine_900``'s ``levels`` check read ``build/signoff/gemm_tile_900/report.json`` (PASS), and its ``power`` check counted each of the 16 tiles at 7.28 mW, that run's power; ``gemm_engine``'s read ``build/signoff/gemm_tile/report.json`` and 6.48 mW.
At the release bars each level's own testbench caught the same mutants at both grades: tile 28 of 30 and 17 of 20 control mutants, 96.04% of lines; engine 27 of 30 and 18 of 20, 99.16% of lines and 99.44% of branches, the same as in release 1.3.

Utilization, area and leakage of the tile
-----------------------------------------

The floorplan's own line in the run's tile log (``2_1_floorplan.log``), with the ceiling now at 58% (review finding G1):

.. code-block:: text

   floorplan: cells 1831.7 um2, 1964.1 with scan flops, core 58.374 x 58.590 um (217 rows) at 57.4%

=============================================  ===============  ===============  ===============
Figure                                         release 1.2      release 1.3      release 1.4
=============================================  ===============  ===============  ===============
netlist in the core, scan flops counted        58.0%            61.0%            57.4%
the same in um2 (of 3,420.1)                   1,983.5          2,085.5          1,964.1
cells at synthesis                             14,453           15,550           14,329
routed cell area, sign-off (um2)               2,082.8          2,180.5          2,118.3
leakage at TT, sign-off (uW)                   26.2             33.4             25.9
SLVT cells, routed                             10.8%            14.1%            7.6%
hold-repair cells (``hold*``)                  285              233              265
=============================================  ===============  ===============  ===============

Vt mix of the routed tile by cell count and by leakage at TT (``scripts/leakage_by_vt.tcl`` on the same layout, which reads 24.8 uW where sign-off's power check reads 25.9 uW): SLVT 1,215 cells (7.6%) with 10.78 uW (43.4%), LVT 14,742 cells (92.4%) with 14.05 uW (56.6%).
Release 1.3's: SLVT 2,326 (14.1%) with 17.45 uW (55.0%), LVT 14,150 with 14.27 uW; release 1.2's: SLVT 1,675 (10.8%) with 11.28 uW (44.6%), LVT 13,869 with 13.99 uW.

Timing
------

Sign-off's worst slacks, in ps (SS for setup, FF for hold):

=======================================  ===============  ===============  ===============  ===============
Figure                                   1.3, 800 MHz     1.3, 900 MHz     1.4, 800 MHz     1.4, 900 MHz
=======================================  ===============  ===============  ===============  ===============
tile setup, func, SS                     +232.0           +93.0            +170.6           +31.6
tile hold, func, FF                      +2.2             +2.2             +3.8             +3.8
engine setup, func, SS                   +172.0           +33.0            +183.5           +44.5
engine output setup, func, SS            +233.3           +94.3            +236.0           +97.0
engine hold, func, FF                    +0.2             +0.2             +0.8             +0.8
engine hold, func, SS                    +8.7             +8.7             +7.5             +7.5
=======================================  ===============  ===============  ===============  ===============

The tile's worst setup path is ``align_small[3]`` to ``sum_out[25]`` of PE (0, 4), stage N of the partial-sum chain; the engine's is the operand port's input ``op_rsp_data[81]`` into its response register, and its worst output ``op_req_valid`` from the core reset synchronizer.
The engine's worst hold, +0.8 ps at FF, is a scan hop from ``u_operand_port.rsp_data_q[125]`` into a weight distributor register; the tile's, +3.8 ps, a scan hop between two PEs.

The slack spent, by endpoint group of the tile at 1.111 ns (``make tile-area`` on the same layout, routed, the project's timing in the router, which reads a few ps under sign-off):

==========================  ===============  ===============
Endpoint group              release 1.3      release 1.4
==========================  ===============  ===============
``u_pe.sum_out``            +86.4            +24.8
``u_pe.align_small``        +97.2            +29.8
``u_pe.product_exp``        +87.5            +35.2
``u_pe.product_frac``       +108.2           +80.4
``u_pe.align_big_frac``     +294.6           +233.6
``u_pe.align_exp``          +379.4           +234.2
``psum_edge``               +532.4           +533.2
==========================  ===============  ===============

Own checks
----------

The lines of the project's checks in the run's log; the timed checks ran once at each grade (``build/checks/grade_800``, ``grade_900``), the view and clock checks inside ``make handoff-check`` on the handed-off files.

.. code-block:: text

   check_floorplan: netlist with scan flops at 57.4% of the core; utilization 59.8%, 15314 cells, 21.2% SLVT; chains 908 and 908 flops long
   check_floorplan: PASS
   vt_share: PASS, SLVT share tile 7.6%, engine own 2.2%, whole 7.1% (limit 28%)
   scan_shift: traced 2 chains, 1816 registers; testbench in build/checks/scan/tile/scan_shift_tb.v
   scan_shift: PASS, 2 chains, 64 bits through each
   scan_shift: traced 9 chains, 34963 registers; testbench in build/checks/scan/engine/scan_shift_tb.v
   scan_shift: PASS, 9 chains, 64 bits through each
   xcheck: PASS, 7 control outputs known in 400 core and 290 fabric cycles
   xcheck: PASS, 7 control outputs known in 400 core and 290 fabric cycles
   checks at the 800 MHz grade (core_clk 1250 ps):
   flat_timing shift/slow: PASS, setup 1020.3 ps, hold 10.4 ps
   flat_timing shift/fast: PASS, setup 1128.7 ps, hold 1.6 ps, tile-to-tile hold 59.0 ps (u_tile_2_2 to u_tile_2_3)
   flat_timing func/slow: PASS, setup 164.7 ps, hold 10.4 ps
   flat_timing func/fast: PASS, setup 276.7 ps, hold 1.6 ps, tile-to-tile hold 24.7 ps (u_tile_1_0 to u_tile_2_0)
   checks at the 900 MHz grade (core_clk 1111 ps):
   flat_timing shift/slow: PASS, setup 881.3 ps, hold 10.4 ps
   flat_timing shift/fast: PASS, setup 989.7 ps, hold 1.6 ps, tile-to-tile hold 59.0 ps (u_tile_2_2 to u_tile_2_3)
   flat_timing func/slow: PASS, setup 25.7 ps, hold 10.4 ps
   flat_timing func/fast: PASS, setup 137.7 ps, hold 1.6 ps, tile-to-tile hold 24.7 ps (u_tile_1_0 to u_tile_2_0)
   check_floorplan: netlist with scan flops at 57.4% of the core; utilization 59.8%, 15314 cells, 21.2% SLVT; chains 908 and 908 flops long
   check_floorplan: PASS
   model_vs_routed tile typical: PASS, 872 paths, worst difference -0.3 ps (out {act_out_data[31]} setup)
   model_vs_routed tile fast: PASS, 872 paths, worst difference -0.3 ps (out {act_out_data[1]} setup)
   model_vs_routed tile slow: PASS, 872 paths, worst difference -0.5 ps (out {act_out_data[2]} setup)
   model_vs_routed engine slow: PASS, 2411 paths, worst difference -0.9 ps (out {east_act_data[57]} setup)
   model_vs_routed engine typical: PASS, 2411 paths, worst difference -0.7 ps (out {east_act_data[33]} setup)
   abutment: PASS at slow, core_clk 1250 ps, b's clock +0.0 ps from a's: a to b setup +368.1, hold +301.9; b to a setup +425.3, hold +299.0; b's clock may lag a's by 301.9 ps more and lead it by 299.0 ps more (131 pairs)
   abutment: PASS at fast, core_clk 1250 ps, b's clock +0.0 ps from a's: a to b setup +766.9, hold +157.1; b to a setup +772.4, hold +178.8; b's clock may lag a's by 157.1 ps more and lead it by 178.8 ps more (131 pairs)
   model_vs_routed engine fast: PASS, 2411 paths, worst difference -0.8 ps (out {east_act_data[11]} setup)
   clock_latency slow: PASS, core_clk 34756 registers, latency 348.7 to 377.6 ps, mean 367.3 ps, skew 28.8 ps; fabric_clk 221 registers, latency 98.8 to 101.5 ps, mean 100.6 ps, skew 2.7 ps; tile clock pins spread 9.0 ps
   clock_latency fast: PASS, core_clk 34756 registers, latency 200.6 to 229.6 ps, mean 218.0 ps, skew 29.0 ps; fabric_clk 221 registers, latency 55.8 to 58.9 ps, mean 57.1 ps, skew 3.1 ps; tile clock pins spread 15.0 ps
   model_vs_routed tile fast: PASS, 872 paths, worst difference -0.3 ps (out {act_out_data[1]} setup)
   model_vs_routed tile slow: PASS, 872 paths, worst difference -0.5 ps (out {act_out_data[2]} setup)
   model_vs_routed tile typical: PASS, 872 paths, worst difference -0.3 ps (out {act_out_data[31]} setup)
   model_vs_routed engine slow: PASS, 2411 paths, worst difference -0.9 ps (out {east_act_data[57]} setup)
   model_vs_routed engine typical: PASS, 2411 paths, worst difference -0.7 ps (out {east_act_data[33]} setup)
   abutment: PASS at slow, core_clk 1111 ps, b's clock +0.0 ps from a's: a to b setup +229.1, hold +301.9; b to a setup +286.3, hold +299.0; b's clock may lag a's by 286.3 ps more and lead it by 229.1 ps more (131 pairs)
   abutment: PASS at fast, core_clk 1111 ps, b's clock +0.0 ps from a's: a to b setup +627.9, hold +157.1; b to a setup +633.4, hold +178.8; b's clock may lag a's by 157.1 ps more and lead it by 178.8 ps more (131 pairs)
   model_vs_routed engine fast: PASS, 2411 paths, worst difference -0.8 ps (out {east_act_data[11]} setup)
   clock_latency slow: PASS, core_clk 34756 registers, latency 348.7 to 377.6 ps, mean 367.3 ps, skew 28.8 ps; fabric_clk 221 registers, latency 98.8 to 101.5 ps, mean 100.6 ps, skew 2.7 ps; tile clock pins spread 9.0 ps
   clock_latency fast: PASS, core_clk 34756 registers, latency 200.6 to 229.6 ps, mean 218.0 ps, skew 29.0 ps; fabric_clk 221 registers, latency 55.8 to 58.9 ps, mean 57.1 ps, skew 3.1 ps; tile clock pins spread 15.0 ps

Beside the run, on the same layout (the working build of these commits, whose final netlists equal the release run's, as above): the equivalence tool proved the tile's synthesized and final netlists equal to the RTL (``make tile-equiv``), and ``make hold-cells`` counted the hold-repair cells by what they sit on.

Power, drop and hold-repair cells
---------------------------------

==============================================  ===============  ===============  ===============  ===============
Figure                                          1.3, 800 MHz     1.3, 900 MHz     1.4, 800 MHz     1.4, 900 MHz
==============================================  ===============  ===============  ===============  ===============
tile power, TT, tile bench ``workload``         6.672 mW         7.496 mW         6.479 mW         7.280 mW
engine power, TT, ``workload_row``              126.45 mW        141.64 mW        123.29 mW        138.10 mW
engine's own cells' leakage, TT                 0.298 mW         0.298 mW         0.301 mW         0.301 mW
static drop, engine, VDD / VSS                  1.95% / 1.73%    2.19% / 1.86%    1.96% / 1.72%    2.20% / 1.85%
static drop, tile, VDD / VSS                    0.32% / 0.34%    0.36% / 0.38%    0.31% / 0.30%    0.35% / 0.34%
SLVT share, tile / engine's own / whole         14.1/1.8/13.1%   the same         7.6/2.2/7.1%     the same
hold-repair cells, tile / engine's own          233 / 477        the same         265 / 659        the same
cells at synthesis, tile / engine               15,550 / 16,785  the same         14,329 / 16,218  the same
cell area, tile / engine (um2)                  2,180.5/3,738.3  the same         2,118.3/3,748.6  the same
placed cells, whole engine                      288,576          the same         280,108          the same
==============================================  ===============  ===============  ===============  ===============

Hold-repair cells by what they sit on (``make hold-cells``): of the tile's 265, 229 on its inputs, 35 on scan hops and 1 on the chain's hop across its edge; of the engine's 659, 472 on its inputs, 100 on scan hops, 80 between its own registers and 7 on chain hops across its edge (release 1.3: 216 and 15 of the tile's; 330, 71, 45 and 18 at SRAM pins of the engine's).
The engine's own count rose with its new clock tree and the new tile views; hold repair keeps release 1.1's margins (5 ps in the tile, 3 ps in the engine before routing) and pads only the ends that miss them.
The whole engine holds 16 x 265 + 659 = 4,899 hold-repair cells, against 4,205 in release 1.3 and 5,103 in release 1.1.

Layout and synthesis scripts changed for this release, and why
---------------------------------------------------------------

- ``flow/gemm_tile/tile.mk``: the tile's synthesis at ``aim=1.2 effort=max leak_price=0.025`` in place of ``aim=0.92``, because release 1.3's tile had 86 to 108 ps to spare at 1.111 ns in exactly the four cones that hold 94% of its logic (slack by endpoint group in the attempts record), and tiles built for aims from 1 to 1.3 all routed with +25 to +33 ps; the chosen setting gave the smallest netlist that routed, 57.4%, and the most setup.
- ``tools/synth.tcl``: ``goal=``, ``tries=`` and ``paths=`` arguments, for the attempts.
- ``flow/gemm_tile/config.mk``: the floorplan's ceiling from 62% to 58% once a netlist met it (G1); ``VT_SETUP_MARGIN = 25``.
- ``flow/gemm_tile/post_cts.tcl`` and ``flow/common/vt_recover.tcl``: after the tree stage's repair, cells with slack move from SLVT to LVT while every path keeps 25 ps at SS, then hold is repaired again at FF, because the repair had left 2,436 SLVT cells that leaked 20.2 of the chosen netlist's 33.3 uW (G3 for where it runs).
- ``flow/common/hold_repair.tcl``: the RVT delay cells join the list where a level's libraries hold RVT (no level does in this release).
- ``scripts/timing_common.tcl``: the flat checks count a driver pin on no net as unloaded; the new tile leaves 29 carry outputs open.
- ``flow/gemm_engine/engine.mk``: the views at version 1.4.
- The engine's own synthesis, floorplan, clock tree and repair settings are unchanged. RVT was tried and left out, because it changes the LEFs (G4).

Hand-off
--------

``make handoff`` wrote the engine's views into ``build/gemm_engine/views`` and ``make handoff-check`` passed:

.. code-block:: text

   view_manifest: 12 views of gemm_engine version 1.4, commit 0d51fff6db81dfaad9601e0148551132e7629e0e
   view_manifest: PASS, 12 views of gemm_engine version 1.4, commit 0d51fff6db81dfaad9601e0148551132e7629e0e match the manifest
   131 pin pairs and 16 tiles checked, 0 faults
   view_manifest: PASS, gemm_engine.lef gemm_engine.pins equal views/release_1.2's apart from the version header
   131 pin pairs and 16 tiles checked, 1218 pins against the pin order and LEF, 0 faults

The tile's LEF of this run equals the one of release 1.3's tile rebuilt at commit 0df6f21 (compared by hand; ``make handoff-check`` compares the engine's).
Scan: the tile's two chains hold 908 flops each, as before, in a new order (44 flops changed chains); the engine's nine chains keep release 1.3's lengths (4,343 and 4,344 on ``core_clk``, 215 on ``fabric_clk``) and polarities (``doc/integration.rst``, Scan).

Release 1.3 against release 1.4
-------------------------------

========================================  ==================  ==================  ==================  ==================
Figure                                    1.3, 800 MHz        1.3, 900 MHz        1.4, 800 MHz        1.4, 900 MHz
========================================  ==================  ==================  ==================  ==================
tile netlist in the core (floorplan)      61.0%               the same            57.4%               the same
tile routed cell area (um2)               2,180.5             the same            2,118.3             the same
tile leakage, TT (uW)                     33.4                the same            25.9                the same
tile / engine power, TT (mW)              6.672 / 126.45      7.496 / 141.64      6.479 / 123.29      7.280 / 138.10
SLVT share, tile / whole engine           14.1% / 13.1%       the same            7.6% / 7.1%         the same
tile sign-off setup / hold (ps)           +232.0 / +2.2       +93.0 / +2.2        +170.6 / +3.8       +31.6 / +3.8
engine sign-off setup / hold (ps)         +172.0 / +0.2       +33.0 / +0.2        +183.5 / +0.8       +44.5 / +0.8
engine output setup (ps)                  +233.3              +94.3               +236.0              +97.0
flat core_clk setup, SS / hold, FF (ps)   +151.6 / +1.7       +12.6 / +1.7        +164.7 / +1.6       +25.7 / +1.6
flat fabric_clk setup func, SS (ps)       +346.9              +346.9              +396.3              +396.3
flat tile-to-tile hold, FF (ps)           +38.9               +38.9               +24.7               +24.7
hold-repair cells, tile / engine's own    233 / 477           the same            265 / 659           the same
static drop, engine, VDD / VSS            1.95% / 1.73%       2.19% / 1.86%       1.96% / 1.72%       2.20% / 1.85%
static drop, tile, VDD / VSS              0.32% / 0.34%       0.36% / 0.38%       0.31% / 0.30%       0.35% / 0.34%
insertion delay, SS / skew (ps)           372.9 / 40.7        the same            377.6 / 28.8        the same
tile clock pin spread, SS / FF (ps)       4.3 / 9.2           the same            9.0 / 15.0          the same
placed cells, whole engine                288,576             the same            280,108             the same
========================================  ==================  ==================  ==================  ==================

Release 1.2 (800 MHz only) read: tile 58.0%, 2,082.8 um2, 26.2 uW, 6.45 mW; tile setup +62.8 ps and hold +3.4 ps; engine +140.6 ps and +3.1 ps; 123.07 mW; flat +55.9 and +2.2 ps (``runs/2026-12-22_release_1.2.rst``).
