Release 1.2: STATUS.ERR_RETURN and ID 0x45524702 as an ECO on release 1.1's routed engine
=========================================================================================

Run: ``make signoff handoff RELEASE=1`` in a fresh clone of commit f545c79, with an empty build folder, 8 threads for the layout and 8 for sign-off.
It rebuilt release 1.1's tile and engine from the RTL through the post-route ECO stage to GDS and signed both off with ``--release``; then it patched a copy of the sources (``eco/rtl.patch``, ``eco/bench.patch``), synthesized the patched RTL, ran the ECO script ``eco/err_return.tcl`` on the engine's routed database, proved the changed engine equal to the patched RTL with the equivalence tool, signed it off with ``--release`` on ``signoff/gemm_engine_eco.toml``, ran the project's own checks on both engines, and built and checked the hand-off views of both releases.
It ended with exit 0 after 2 hours and 1 minute (7,247 s): 31 minutes to release 1.1's engine signed off, 26 minutes more to the ECO's sign-off passed, and the last 65 minutes in the project's checks of both engines and the views of both releases.
CI (``bash .ci/run`` in another clean clone of f545c79, empty HOME) ran beside it and passed in 971 s.

The tile, release 1.1's engine and their sign-off figures are the same as in release 1.1's run (``2026-12-21_release_1.1.rst``): the same figures at both levels, and ``record`` passed against ``runs/signoff.csv``.
This run was on another machine than release 1.1's, with the same tool versions (``tools/README.rst``).

Commit 5acb3b6 had folded the patched testbench's seventeen runs into twelve, because sign-off takes at most twelve runs: the five runs on stray returns became the parts of one run ``stray``, and ``latency_min`` and ``latency_max`` the parts of one run ``latency``, each part starting from both resets as if it ran alone.
The ``stray`` run fails on release 1.1's RTL with only ``ID`` changed to 0x45524702 (31 errors: 4, 4, 5, 12 and 6 in its five parts, each part also failing when run alone), and passes on the patched RTL.
Commit f545c79 made ``.ci/run`` take pytest and PyYAML from the system's packages where the system Python refuses pip, which this machine's does.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.1408 hold_slack_ns=0.003139 timed_endpoints=31802 exceptions=7 excepted_endpoints=264 max_delays_ns=1.25
   SIGNOFF PASS gemm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS  frozen       7 of 7 items passed, 86 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  rtl          6 of 6 items passed, 186 s
   PASS  bench        16 of 16 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 479 s
   PASS  ir           2 of 2 items passed, 633 s
   PASS  mutants      2 of 2 items passed, 1327 s
   PASS  drc          3 of 3 items passed, 1480 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mac_utilization_pct=98.31 synth_cells=16180 die_area_um2=96037 core_area_um2=95439 cell_area_um2=3738.2 wire_length_um=2.2574e+05 power_mw=123.07 period_ns=1.25 setup_slack_ns=0.14061 hold_slack_ns=0.003139 timed_endpoints=31818 exceptions=7 excepted_endpoints=268 max_delays_ns=1.25
   SIGNOFF PASS gemm_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every other check of the three configurations passed too, lock included.
At the release bars the ECO's configuration caught 27 of 30 mutants and 18 of 20 control mutants, with the same five survivors as release 1.1's engine (``cdc_bridge.sv`` lines 98 and 99, ``leading_zeros.sv`` line 30, ``gemm_engine.sv`` line 66, ``act_ingress.sv`` line 140), and covered 99.16% of lines and 99.44% of branches (711 of 717, 352 of 354).
Its gate-level group ran all twelve runs of the patched testbench on the synthesized and on the final netlist, each from three random states and from all ones.

The ``frozen`` check compares the ECO's routed database with release 1.1's (``[frozen]`` in ``signoff/gemm_engine_eco.toml``): ports, pins, pin order, outline and placement 0 changes each, clock tree 0 changes beyond the four excepted registers, and no ``except`` name that matches no change.

==========================  =======  ==========
``frozen`` figure           Value    ECO target
==========================  =======  ==========
cells_added                 34       at most 60
cells_removed               0        0
cells_resized               0
cells_moved                 0        0
nets_rerouted               102      at most 300
==========================  =======  ==========

Excepted: the clock tree may change by the four new registers, ``u_operand_port.err_return_q``, ``u_cdc_bridge.status_hold_q[16]``, ``u_cdc_bridge.snapshot_q[16]`` and ``u_ahb_regs.err_return_q``, because each is a new clock sink on the leaf net of the register it is loaded like.
Nothing else is excepted.

The ECO
-------

From the ECO stage's log (``eco_err_return.log`` of the flow variant ``eco``):

.. code-block:: text

   ECO: before, slow: setup WNS 138.48, TNS 0.00; hold WNS 15.63, TNS 0.00
   ECO: before, fast: setup WNS 249.79, TNS 0.00; hold WNS 2.16, TNS 0.00
   ECO: scan: u_operand_port.err_return_q$_SDFFE_PP0P_ shifts after u_operand_port.rsp_valid_q$_SDFF_PP0_ and before u_operand_port.rsp_data_q\[0\]$_DFF_P_
   ECO: scan: u_cdc_bridge.status_hold_q[16]$_SDFFE_PP0P_ shifts after u_cdc_bridge.status_hold_q[6]$_SDFFE_PP0P_ and before u_cdc_bridge.cfg_opbase\[3\]$_SDFFE_PP0P_
   ECO: scan: u_cdc_bridge.snapshot_q[16]$_SDFFE_PP0P_ shifts after u_cdc_bridge.snapshot_q[6]$_SDFFE_PP0P_ and before u_ahb_regs.blocks_q\[6\]$_SDFFE_PP0P_
   ECO: scan: u_ahb_regs.err_return_q$_SDFFE_PP0P_ shifts after u_ahb_regs.err_no_list_q$_SDFFE_PP0P_ and before u_ahb_regs.list_valid_q$_SDFFE_PP0P_
   ECO: 42 fill cells removed under the new cells
   ECO: 88 nets to route: ...
   ECO: 0 DRC violations after detailed routing
   ECO: 122 cells added, 42 removed, 0 resized, 0 moved
   ECO: after, slow: setup WNS 138.50, TNS 0.00; hold WNS 15.63, TNS 0.00
   ECO: after, fast: setup WNS 249.80, TNS 0.00; hold WNS 2.16, TNS 0.00

The 122 cells the script added are the 34 logic cells and 88 fill and decap cells in the gaps around them; the 42 it removed are fill cells under the new cells.
Sign-off counts no fill, so it reads 34 added and 0 removed.
Nothing missed timing after the change, so the script repaired nothing.

The 34 logic cells by kind: 4 SDFHx1 (the four registers), 8 INVx1, 4 NAND2x1, 4 OR4x1, 3 AO32x1, 2 AND5x1, 2 AND3x1, 2 OR2x2, 1 AND4x1, 1 AND2x2, 1 OR3x1, 1 NOR2x1 and 1 XOR2x1, all LVT.
Their power at TT on the sustained row walk is 4.6 uW, 43 nW of it leakage (sign-off's power table).

The script opened 88 nets for routing: the 34 new nets and 54 whose pins changed.
``eco/net_changes.py`` on the two final DEFs, with that list, gives 68 changed and 34 new nets, 102 in all, which is sign-off's count, and names 14 nets that changed though the script did not open them: ``_09570_``, ``fabric_rst_n``, ``net1007``, ``net10234``, ``net2018``, ``net2034``, ``net2038``, ``net4695``, ``net7339``, ``net8347``, ``net8360``, ``net8361``, ``net8366`` and ``net8399``.
The router's detailed routing moved their wires while it routed the opened nets; it did not route the block again.

The equivalence tool proved the changed engine's netlist (tiles and SRAMs as boxes) equal to the patched RTL in ``make eco-equiv``, and sign-off's ``equiv`` and ``rtl`` passed.

Before and after
----------------

Release 1.1's engine is the one this run rebuilt (the ECO's start), whose figures equal release 1.1's run.

=============================================  ===================  ===================
Figure                                         engine 1.1           engine 1.2 (ECO)
=============================================  ===================  ===================
cells at synthesis (``synth_cells``)           16,186               16,180
placed cells (standard cells, no fill or tap)  24,856               24,890
cell area                                      3,734.1 um2          3,738.2 um2
wire length                                    225,194 um           225,744 um
timed endpoints                                31,802               31,818
setup, func, SS (sign-off)                     +140.8 ps            +140.6 ps
setup, func, FF (sign-off)                     +251.7 ps            +251.7 ps
hold, func, FF (sign-off)                      +3.139 ps            +3.139 ps
hold, func, SS (sign-off)                      +15.6 ps             +15.6 ps
output setup, func, SS (sign-off)              +190.4 ps            +178.1 ps
power, TT, whole engine                        123.06 mW            123.07 mW
- the engine's own cells                       16.790 mW            16.797 mW
- their leakage                                296.96 uW            297.00 uW
static drop, VDD / VSS                         1.933% / 1.727%      1.933% / 1.727%
clock pins (sign-off's tree)                   5,933                5,937
=============================================  ===================  ===================

The output setup slack at SS fell by 12.3 ps on ``op_req_valid`` from the core reset synchronizer; the ECO hung one of the flag's inverters (``eco_err_return_8``) on that synchronizer's output net, beside its buffer to the port.
The ``fabric_clk`` port skew at SS rose from 1.3 to 2.2 ps (limit 100 ps) with the two new fabric registers.

Own checks
----------

The project's own checks ran on release 1.1's engine and on the ECO's, each with the 16 routed tiles; the lines of the ECO's engine (``make eco-checks`` and ``make eco-handoff-check``):

.. code-block:: text

   vt_share: PASS, SLVT share tile 10.8%, engine own 1.7%, whole 9.9% (limit 28%)
   scan_shift: traced 9 chains, 34963 registers; testbench in build/eco/checks/scan/engine/scan_shift_tb.v
   scan_shift: PASS, 9 chains, 64 bits through each
   xcheck: PASS, 7 control outputs known in 400 core and 290 fabric cycles
   flat_timing func/slow fabric_clk: worst setup slack 302.8 ps, worst hold slack 29.8 ps
   flat_timing func/slow: PASS, setup 55.9 ps, hold 15.6 ps
   flat_timing func/fast fabric_clk: worst setup slack 601.6 ps, worst hold slack 8.5 ps
   flat_timing func/fast: PASS, setup 243.2 ps, hold 2.2 ps, tile-to-tile hold 19.5 ps (u_tile_0_2 to u_tile_1_2)
   flat_timing shift/slow fabric_clk: worst setup slack 1069.3 ps, worst hold slack 29.8 ps
   flat_timing shift/slow: PASS, setup 1022.2 ps, hold 15.6 ps
   flat_timing shift/fast fabric_clk: worst setup slack 1157.9 ps, worst hold slack 8.5 ps
   flat_timing shift/fast: PASS, setup 1132.3 ps, hold 2.2 ps, tile-to-tile hold 36.1 ps (u_tile_1_1 to u_tile_1_2)
   view_manifest: PASS, 10 views of gemm_engine version 1.2, commit f545c790380f002960645709188de0157e488c03 match the manifest
   view_manifest: PASS, gemm_engine.lef gemm_engine.pins equal [release 1.1's views folder]'s apart from the version header
   131 pin pairs and 16 tiles checked, 1218 pins against the pin order and LEF, 0 faults
   model_vs_routed engine slow: PASS, 2411 paths, worst difference -0.9 ps (out {east_act_data[80]} hold)
   model_vs_routed engine typical: PASS, 2411 paths, worst difference -0.8 ps (out {east_act_data[8]} setup)
   model_vs_routed engine fast: PASS, 2411 paths, worst difference -0.5 ps (out {east_act_data[109]} hold)
   clock_latency slow: PASS, core_clk 34756 registers, latency 350.0 to 385.1 ps, mean 369.5 ps, skew 35.1 ps; fabric_clk 221 registers, latency 100.8 to 103.7 ps, mean 101.9 ps, skew 3.0 ps; tile clock pins spread 13.8 ps
   clock_latency fast: PASS, core_clk 34756 registers, latency 208.4 to 237.5 ps, mean 223.7 ps, skew 29.1 ps; fabric_clk 221 registers, latency 56.1 to 60.3 ps, mean 57.9 ps, skew 4.2 ps; tile clock pins spread 18.2 ps

The path in brackets stands for the build folder that the log names.
Release 1.1's engine gave the lines of release 1.1's run, one for one.

==============================================  ====================  ====================
Own check (flat, 16 routed tiles)               engine 1.1            engine 1.2 (ECO)
==============================================  ====================  ====================
flat setup, func, SS, ``core_clk``              +55.9 ps              +55.9 ps
flat hold, func, FF, ``core_clk``               +2.2 ps               +2.2 ps
flat tile-to-tile hold, func / shift, FF        +19.5 / +36.1 ps      +19.5 / +36.1 ps
flat ``fabric_clk`` setup, func, SS / FF        +367.0 / +631.7 ps    +302.8 / +601.6 ps
flat ``fabric_clk`` setup, shift, SS / FF       +1,082.0 / +1,163.9   +1,069.3 / +1,157.9
flat ``fabric_clk`` hold, SS / FF               +27.0 / +6.7 ps       +29.8 / +8.5 ps
scan chains, registers traced                   9, 34,959             9, 34,963
insertion delay, ``core_clk``, SS               385.1 ps              385.1 ps
insertion delay, ``fabric_clk``, SS             102.7 ps              103.7 ps
skew, ``core_clk``, SS / FF                     35.1 / 29.1 ps        35.1 / 29.1 ps
skew, ``fabric_clk``, SS / FF                   2.0 / 3.5 ps          3.0 / 4.2 ps
tile clock pins, spread SS / FF                 13.8 / 18.2 ps        13.8 / 18.2 ps
views against routed, worst                     0.9 ps                0.9 ps
SLVT share, tile / engine's own / whole         10.8 / 1.7 / 9.9%     10.8 / 1.7 / 9.9%
==============================================  ====================  ====================

The flat ``fabric_clk`` setup fell in two places.
In ``func`` the worst path still starts at ``ahb_hsize[1]`` and ends in the ``HRDATA`` register, now at bit 1 through the OR gate ``eco_err_return_29`` that patches the new ``ID`` into that bit's input, with 64.2 ps less slack than 1.1's worst, which ended at bit 2.
In ``shift`` the worst is the 1,250 ps bound from the core's reset synchronizer (``u_core_reset.stages[1]``) into the fabric's synchronizer, whose first net now also drives the flag's inverter ``eco_err_return_8``: 12.7 ps less.
Both keep over 300 ps.
The new flag sits in chain 6 and the held word's new bit in chain 7, each right after the register it is loaded like, so chain 6 now reaches ``scan_out[6]`` true and chain 7 inverted; the scan shift check passes through all nine chains with that polarity.

Not run
-------

Sign-off's faults check has no ``[[fault]]`` entry, and the kit has no antenna rules.
The ``latency`` and ``stray`` runs were not run in the four-state simulator; sign-off's gate-level group ran them on both netlists.
No timing of two abutted engines was run, and the engine's power counts every tile at the power of the tile testbench's workload run.
