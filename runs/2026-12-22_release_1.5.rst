Release 1.5: spare cells in the tile and the engine
===================================================

Run: ``make signoff handoff RELEASE=1`` in a fresh clone of commit 73e981a, with an empty build folder, 8 threads for the layout and 7 for each of two sign-off runs side by side.
It built the tile and the engine from the RTL through the post-route ECO stage to GDS, once each, closed at a ``core_clk`` period of 1.111 ns, with the spare clusters created after global placement (``flow/common/spares.tcl``); signed off the tile under both grades and then the engine under both, each with ``--release``; ran the project's own checks, the timed ones once for each grade, the spare inventory among them; and built and checked the hand-off views, the base digests included.
It ended with exit 0 after 1 hour and 1 minute (3,670 s); the engines' two sign-off runs took about half an hour of it, their ``drc`` check (1,762 s) the longest.
CI (``bash .ci/run``) did not share the machine with it; its time alone is in ``runs/runs.rst``.

The layout is the one on which ``runs/signoff.csv`` and the base digests in ``views/release_1.5`` were written (commit 73e981a, from the working build of commits 60d4d1c and 024eb82), rebuilt: ``record`` passed at all four configurations and ``make handoff-check`` found every instance of both levels where the digests put it.
The trials that chose the clusters are in ``runs/2026-12-22_spare_trials.rst``.

Sign-off
--------

.. code-block:: text

   figures: bench_mac_utilization_pct=99.42 bench_cycles=5177 synth_cells=14329 die_area_um2=3547.6 core_area_um2=3420.1 cell_area_um2=2176.1 wire_length_um=53603 power_mw=7.3874 period_ns=1.111 setup_slack_ns=0.03279 hold_slack_ns=0.003235 timed_endpoints=7762 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS gemm_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_mac_utilization_pct=99.42 bench_cycles=5177 synth_cells=14329 die_area_um2=3547.6 core_area_um2=3420.1 cell_area_um2=2176.1 wire_length_um=53603 power_mw=6.5741 period_ns=1.25 setup_slack_ns=0.17179 hold_slack_ns=0.003235 timed_endpoints=7762 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_mac_utilization_pct=98.31 synth_cells=16763 die_area_um2=96037 core_area_um2=95439 cell_area_um2=3835.9 wire_length_um=2.2788e+05 power_mw=140.25 period_ns=1.111 setup_slack_ns=0.048381 hold_slack_ns=0.000245 timed_endpoints=31818 exceptions=7 excepted_endpoints=268 max_delays_ns=1.111
   SIGNOFF PASS gemm_engine_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_mac_utilization_pct=98.31 synth_cells=16763 die_area_um2=96037 core_area_um2=95439 cell_area_um2=3835.9 wire_length_um=2.2788e+05 power_mw=125.2 period_ns=1.25 setup_slack_ns=0.18738 hold_slack_ns=0.000245 timed_endpoints=31818 exceptions=7 excepted_endpoints=268 max_delays_ns=1.25
   SIGNOFF PASS gemm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   (every configuration)
   PASS  record       16 of 16 items passed

Both grades sign off the same GDS, DEF and netlist at each level.
At the release bars each level's own testbench caught the same mutants as in release 1.4: tile 28 of 30 and 17 of 20 control mutants, 96.04% of lines; engine 27 of 30 and 18 of 20, 99.16% of lines and 99.44% of branches.
Sign-off's ``equiv``, ``rtl`` and ``structure`` checks took the spares as they are: the spare flops have no load, so no compare point holds them (the tile's ``rtl`` check counted 1,816 registers, the chained flops alone).

Spares
------

From ``make check-spares`` (``scripts/spare_inventory.tcl``) on the routed databases:

.. code-block:: text

   spare_inventory: gemm_tile 28 clusters, 364 cells (28 SDFHx1, 56 NAND2x1, 56 NOR2x1, 28 AOI22x1, 28 OAI22x1, 28 XOR2x1, 56 INVx1, 28 HB1xp67, 28 TIEHIx1, 28 TIELOx1), 39.60 um2; reach 12.8 um at most (g_row[0].g_col[2].u_pe.sum_out[30]$_DFF_P_), limit 15 um
   spare_inventory: PASS gemm_tile
   spare_inventory: gemm_engine 37 clusters, 814 cells (74 SDFHx1, 148 NAND2x1, 148 NOR2x1, 74 AOI22x1, 74 OAI22x1, 37 XOR2x1, 111 INVx1, 37 BUFx4, 37 HB1xp67, 37 TIEHIx1, 37 TIELOx1), 94.94 um2; reach 42.4 um at most (u_weight_distributor.row_we_q[2][10]$_SDFF_PP0_), limit 50 um; beside the change units 11 clusters: INVx1 33/33, NAND2x1 44/35, NOR2x1 44/26, AOI22x1 22/5, XOR2x1 11/2, SDFHx1 22/6
   spare_inventory: PASS gemm_engine

=======================================  ==================  ==========================
Figure                                   tile                engine's own logic
=======================================  ==================  ==========================
clusters                                 28 (20 at the PEs)  37 (12 at the units)
spare cells                              364                 814
SDFHx1 / NAND2x1 / NOR2x1                28 / 56 / 56        74 / 148 / 148
AOI22x1 / OAI22x1 / XOR2x1               28 / 28 / 28        74 / 74 / 37
INVx1 / BUFx4 / HB1xp67                  56 / 0 / 28         111 / 37 / 37
TIEHIx1 / TIELOx1                        28 / 28             37 / 37
area, kit LEF (um2)                      39.60               94.94
worst reach (um), limit                  12.8, 15            42.4, 50
spare flops on ``fabric_clk``            0                   2
=======================================  ==================  ==========================

Release 1.2's change decomposed into spare kinds, against the 11 engine clusters within 50 um of a register of the AHB slave, the CDC bridge, the operand port or job control (need with half again as margin, in brackets the change alone):

=========  ======  ======  ======  =======  ======  =====
Kind       INV     NAND2   NOR2    AOI22    XOR2    flop
=========  ======  ======  ======  =======  ======  =====
change     22      23      17      3        1       4
needed     33      35      26      5        2       6
held       33      44      44      22       11      22
=========  ======  ======  ======  =======  ======  =====

The inverters meet the need exactly; a NAND2 or NOR2 with its inputs joined in metal serves as an inverter too, which the check does not count.

Release 1.4 against release 1.5
-------------------------------

Sign-off figures (SS for setup, FF for hold, TT for power) and the project's checks, in ps unless named:

=============================================  ===============  ===============  ===============  ===============
Figure                                         1.4, 800 MHz     1.4, 900 MHz     1.5, 800 MHz     1.5, 900 MHz
=============================================  ===============  ===============  ===============  ===============
tile setup, func                               +170.6           +31.6            +171.8           +32.8
tile hold, func                                +3.8             +3.8             +3.2             +3.2
engine setup, func                             +183.5           +44.5            +187.4           +48.4
engine output setup, func                      +236.0           +97.0            +248.8           +109.8
engine hold, func                              +0.8             +0.8             +0.2             +0.2
flat setup, func                               +164.7           +25.7            +165.3           +26.3
flat hold, func and shift                      +1.6             +1.6             +1.3             +1.3
flat tile to tile hold, func / shift           +24.7 / +59.0    the same         +29.9 / +50.5    the same
flat fabric_clk setup / hold, func             +396.3 / +7.3    the same         +339.8 / +10.1   the same
flat crossing bounds, shift setup              +1,020.3         +881.3           +790.8           +651.8
tile power (mW)                                6.48             7.28             6.57             7.39
engine power (mW)                              123.3            138.1            125.2            140.3
static drop VDD, tile / engine (%)             0.31 / 1.96      0.35 / 2.20      0.31 / 1.94      0.35 / 2.18
=============================================  ===============  ===============  ===============  ===============

=============================================  ===============  ===============
Figure, same at both grades                    release 1.4      release 1.5
=============================================  ===============  ===============
tile netlist in the core, scan flops counted   57.4%            57.4%
tile routed cell area (um2)                    2,118.3          2,176.1
the same without spares                        2,118.3          2,136.5
tile routed utilization, without spares        61.9%            63.6%, 62.5%
tile cells, routed (spares)                    15,957           16,361 (364)
tile leakage, TT, sign-off (uW)                25.9             21.3 (spares 0.29)
tile SLVT share / engine's own / whole         7.6 / 2.2 / 7.1  3.1 / 2.3 / 3.1
engine's own cells, routed (spares)            24,796           25,778 (814)
engine cell area, routed (um2)                 3,748.6          3,835.9
engine's own cells' leakage, TT (mW)           0.30             0.30
engine cells at synthesis                      16,218           16,763
placed cells, whole engine                     280,108          287,554
hold-repair cells, tile / engine's own / all   265 / 659 / 4,899  265 / 644 / 4,884
core_clk insertion, skew, SS                   377.6, 28.8      366.0, 34.5
fabric_clk insertion, skew, SS                 101.5, 2.7       98.1, 2.7
tile clock pins' spread, SS / FF               9.0 / 15.0       8.0 / 11.0
registers on the core_clk tree                 34,756           35,276
abutment hold margin, FF, lag / lead           157.1 / 178.8    156.3 / 121.0
=============================================  ===============  ===============

The clock tree took the 520 spare flops on ``core_clk`` (28 in each tile, 72 in the engine's own logic) and the two on ``fabric_clk`` as sinks: the registers counted by the latency check rose by exactly that many, and insertion, skew and the tile pins' spread stayed within their limits.
The tile lost 0.6 ps of hold (+3.2 ps, a port register behind ``act_in_data[5]``) and the engine 0.6 ps (+0.2 ps, a scan hop from ``u_block_walker.drain_q[2]`` into ``u_asg_intake``); both meet the release 1.1 margins by which the flow repairs, and the post-route ECO stage padded one engine end (0.85 ps short at FF as routed) and two tile ends (under its 3 ps).
Setup gained 0.6 to 3.9 ps at every level.

The tile's leakage fell from 25.9 to 21.3 uW, though the spares add 0.29 uW: the tree stage's repair, on a placement that the spares had changed, left 1,218 SLVT cells with slack where release 1.4's had left 2,436, and the leakage recovery moved 705 of them to LVT, so 513 SLVT cells (3.1%) remain against 1,215.
The tile's routed cell area rose by 57.8 um2, of which 39.6 are the spares; the other 18.2 are the tree's buffers for its 28 new sinks and the repair's different choices on the new placement.
The engine's synthesis read the tile's new Liberty views and came out 545 cells larger, and its own slices of the scan chains were stitched anew (``doc/integration.rst``, Known limits).
The shift mode's crossing bound lost 229.5 ps, on the path from the core reset synchronizer's last stage to the CDC bridge's synchronizer, whose cells were placed anew with the new engine netlist and the spares; it keeps 790.8 ps of its 1,250, and it was not chased.

Hand-off
--------

.. code-block:: text

   view_manifest: PASS, 12 views of gemm_engine version 1.5, commit 73e981ae50674de49151fc06bfd0e97e78c3da4d match the manifest
   131 pin pairs and 16 tiles checked, 0 faults
   view_manifest: PASS, 12 views of gemm_engine version 1.5, commit 73e981ae50674de49151fc06bfd0e97e78c3da4d match the manifest
   view_manifest: PASS, gemm_engine.lef gemm_engine.pins equal views/release_1.2's apart from the version header
   131 pin pairs and 16 tiles checked, 1218 pins against the pin order and LEF, 0 faults
   base_digest: PASS gemm_tile, 29898 instances
   base_digest: PASS gemm_engine, 158767 instances

The engine's manifest says version 1.5, commit 73e981a, names both grades (``grade 800 1.25``, ``grade 900 1.111``), ``compared 1.2``, and the SHA-256 of both base digests (``gemm_tile.base`` 40a63656, ``gemm_engine.base`` 2a3cbf37).
The tile's LEF equals release 1.4's byte for byte (compared by hand with release 1.4's run).
Both levels' final netlists, the tile's routed DEF and its synthesized netlist equal those of the working build on which the record and the digests were written.

Own checks
----------

The lines of the project's checks in the run's log; the timed ones ran once at each grade, the view and clock checks inside ``make handoff-check`` on the handed-off files.

.. code-block:: text

   check_floorplan: netlist with scan flops at 57.4% of the core; utilization 60.9% (59.8% without the 364 spare cells of 39.6 um2), 15678 cells, 20.7% SLVT; chains 908 and 908 flops long, 28 spare flops off them
   check_floorplan: PASS
   vt_share: PASS, SLVT share tile 3.1%, engine own 2.3%, whole 3.1% (limit 28%)
   scan_shift: PASS, 2 chains, 64 bits through each
   scan_shift: PASS, 9 chains, 64 bits through each
   xcheck: PASS, 7 control outputs known in 400 core and 290 fabric cycles
   xcheck: PASS, 7 control outputs known in 400 core and 290 fabric cycles
   spare_inventory: PASS gemm_tile
   spare_inventory: PASS gemm_engine
   checks at the 800 MHz grade (core_clk 1250 ps):
   flat_timing shift/slow: PASS, setup 790.8 ps, hold 11.3 ps
   flat_timing shift/fast: PASS, setup 1009.5 ps, hold 1.3 ps, tile-to-tile hold 50.5 ps (u_tile_2_1 to u_tile_2_2)
   flat_timing func/slow: PASS, setup 165.3 ps, hold 11.3 ps
   flat_timing func/fast: PASS, setup 269.2 ps, hold 1.3 ps, tile-to-tile hold 29.9 ps (u_tile_1_2 to u_tile_2_2)
   checks at the 900 MHz grade (core_clk 1111 ps):
   flat_timing shift/slow: PASS, setup 651.8 ps, hold 11.3 ps
   flat_timing shift/fast: PASS, setup 870.5 ps, hold 1.3 ps, tile-to-tile hold 50.5 ps (u_tile_2_1 to u_tile_2_2)
   flat_timing func/slow: PASS, setup 26.3 ps, hold 11.3 ps
   flat_timing func/fast: PASS, setup 130.2 ps, hold 1.3 ps, tile-to-tile hold 29.9 ps (u_tile_1_2 to u_tile_2_2)
   check_floorplan: netlist with scan flops at 57.4% of the core; utilization 60.9% (59.8% without the 364 spare cells of 39.6 um2), 15678 cells, 20.7% SLVT; chains 908 and 908 flops long, 28 spare flops off them
   check_floorplan: PASS
   model_vs_routed tile slow: PASS, 872 paths, worst difference -0.5 ps (out {act_out_data[15]} setup)
   model_vs_routed tile typical: PASS, 872 paths, worst difference -0.5 ps (out {act_out_data[23]} setup)
   model_vs_routed tile fast: PASS, 872 paths, worst difference -0.4 ps (out {act_out_data[30]} setup)
   model_vs_routed engine slow: PASS, 2411 paths, worst difference -1.0 ps (out {east_act_data[60]} setup)
   model_vs_routed engine typical: PASS, 2411 paths, worst difference -0.7 ps (out {east_act_data[18]} setup)
   model_vs_routed engine fast: PASS, 2411 paths, worst difference -0.7 ps (out {east_act_data[12]} setup)
   abutment: PASS at slow, core_clk 1250 ps, b's clock +0.0 ps from a's: a to b setup +367.6, hold +283.1; b to a setup +405.8, hold +237.1; b's clock may lag a's by 283.1 ps more and lead it by 237.1 ps more (131 pairs)
   abutment: PASS at fast, core_clk 1250 ps, b's clock +0.0 ps from a's: a to b setup +748.5, hold +156.3; b to a setup +768.2, hold +121.0; b's clock may lag a's by 156.3 ps more and lead it by 121.0 ps more (131 pairs)
   clock_latency slow: PASS, core_clk 35276 registers, latency 331.5 to 366.0 ps, mean 352.6 ps, skew 34.5 ps; fabric_clk 223 registers, latency 95.4 to 98.1 ps, mean 96.9 ps, skew 2.7 ps; tile clock pins spread 8.0 ps
   clock_latency fast: PASS, core_clk 35276 registers, latency 193.5 to 217.7 ps, mean 208.4 ps, skew 24.2 ps; fabric_clk 223 registers, latency 53.3 to 56.5 ps, mean 55.2 ps, skew 3.2 ps; tile clock pins spread 11.0 ps
   model_vs_routed tile typical: PASS, 872 paths, worst difference -0.5 ps (out {act_out_data[23]} setup)
   model_vs_routed tile fast: PASS, 872 paths, worst difference -0.4 ps (out {act_out_data[30]} setup)
   model_vs_routed tile slow: PASS, 872 paths, worst difference -0.5 ps (out {act_out_data[15]} setup)
   model_vs_routed engine slow: PASS, 2411 paths, worst difference -1.0 ps (out {east_act_data[60]} setup)
   model_vs_routed engine typical: PASS, 2411 paths, worst difference -0.7 ps (out {east_act_data[18]} setup)
   abutment: PASS at slow, core_clk 1111 ps, b's clock +0.0 ps from a's: a to b setup +228.6, hold +283.1; b to a setup +266.8, hold +237.1; b's clock may lag a's by 266.8 ps more and lead it by 228.6 ps more (131 pairs)
   abutment: PASS at fast, core_clk 1111 ps, b's clock +0.0 ps from a's: a to b setup +609.5, hold +156.3; b to a setup +629.2, hold +121.0; b's clock may lag a's by 156.3 ps more and lead it by 121.0 ps more (131 pairs)
   model_vs_routed engine fast: PASS, 2411 paths, worst difference -0.7 ps (out {east_act_data[12]} setup)
   clock_latency slow: PASS, core_clk 35276 registers, latency 331.5 to 366.0 ps, mean 352.6 ps, skew 34.5 ps; fabric_clk 223 registers, latency 95.4 to 98.1 ps, mean 96.9 ps, skew 2.7 ps; tile clock pins spread 8.0 ps
   clock_latency fast: PASS, core_clk 35276 registers, latency 193.5 to 217.7 ps, mean 208.4 ps, skew 24.2 ps; fabric_clk 223 registers, latency 53.3 to 56.5 ps, mean 55.2 ps, skew 3.2 ps; tile clock pins spread 11.0 ps
   base_digest: PASS gemm_tile, 29898 instances
   base_digest: PASS gemm_engine, 158767 instances

Beside the run, on the same layout (the working build whose digests the run matched): the equivalence tool proved the tile's final netlist equal to the RTL (``make tile-equiv``), and ``make hold-cells`` counted the hold-repair cells by what they sit on.
Not run: flat timing of two abutted engines' netlists, and any ECO that uses a spare; the latter is release 1.6's.
