Release 1.6: START_REFUSED as a metal-only ECO on release 1.5's spares
=======================================================================

Run: ``make signoff handoff RELEASE=1`` in a fresh clone of commit 3707900, with an empty build folder, 8 threads for the layout and 7 for each of two sign-off runs side by side.
It rebuilt release 1.5's tile and engine from the RTL to GDS and signed them off at their four configurations, compared the rebuilt engine with release 1.5's base digest, ran the ECO (``eco/release_1.6/start_refused.tcl``) on it as the flow variant ``eco``, compared M7 to M9 with the start, signed the changed engine off at both grades, proved it equal to the patched RTL with the equivalence tool, ran every own check on it with the 16 routed tiles at both grades, and built and checked the views of both releases.
It ended with exit 0 after 2 hours and 6 minutes (7,532 s): release 1.5's part, its own checks included, took about 63 minutes, and the ECO's sign-off about 42 of the rest, its ``drc`` check the longest.
CI (``bash .ci/run``) did not share the machine with it; its time alone is in ``runs/runs.rst``.
The trials that shaped the ECO are in ``runs/2026-12-23_eco_trials.rst``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gemm_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gemm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gemm_engine_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gemm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gemm_engine_eco_900: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS gemm_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

   (gemm_engine_eco_900)
   figures: bench_mac_utilization_pct=98.31 synth_cells=16237 die_area_um2=96037 core_area_um2=95439 cell_area_um2=3835.9 wire_length_um=2.2798e+05 power_mw=140.25 period_ns=1.111 setup_slack_ns=0.048381 hold_slack_ns=0.000245 timed_endpoints=31820 exceptions=7 excepted_endpoints=268 max_delays_ns=1.111
   (gemm_engine_eco)
   figures: bench_mac_utilization_pct=98.31 synth_cells=16237 die_area_um2=96037 core_area_um2=95439 cell_area_um2=3835.9 wire_length_um=2.2798e+05 power_mw=125.2 period_ns=1.25 setup_slack_ns=0.18738 hold_slack_ns=0.000245 timed_endpoints=31820 exceptions=7 excepted_endpoints=268 max_delays_ns=1.25
   PASS  frozen       12 of 12 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       16 of 16 items passed

Every configuration passed ``record`` against ``runs/signoff.csv``, so the rebuilt release 1.5 matches the layout that its record was written on, and the ECO's figures match the working build's.
At the release bars the patched testbench passed its 12 runs, covered 99.17% of the lines and 99.44% of the branches, and caught 27 of 30 mutants and 18 of 20 in control logic, with the same five survivors as releases 1.2 to 1.5.

The ``frozen`` check of both ECO configurations, against release 1.5's routed engine (``base/6_final.def``), with no ``except``:

.. code-block:: text

   ports 0 changes; pins 0; pin_order 0; outline 0; placement 0; base_layers 0; clock_tree 0
   layer/M7 0 changes; layer/V7 0; layer/M8 0; layer/V8 0; layer/M9 0
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18

The 18 rerouted nets are the 18 that the ECO opened, and the configurations hold ``nets_rerouted`` to 18 as a goal.

The ECO
-------

From the ECO's report (``reports/.../eco/eco_start_refused.rpt``) and the checks before it:

.. code-block:: text

   base_digest: PASS gemm_engine, 158767 instances
   8 spares used: spare_ahbregs_nand2x1_0, spare_ahbregs_nand2x1_3, spare_ahbregs_nor2x1_1, spare_ahbregs_nor2x1_2,
     spare_ahbregs_nor2x1_3, spare_ahbregs_oai22x1_0, spare_ahbregs_oai22x1_1, spare_ahbregs_sdfhx1_0
   18 nets opened: _12305_, _12352_, _12361_, _12362_, _12413_, _12458_, _12575_, _12579_, _12583_,
     eco_start_refused_1 to eco_start_refused_8, spare_ahbregs_tielo
   0 DRC violations after detailed routing
   cells added 0, removed 0, resized 0, moved 0
   upper_layers: PASS, no net differs on M7 V7 M8 V8 M9

The patch's cells by kind and cluster, all in the cluster ``ahbregs`` beside the AHB slave:

=========  ====  ==================================================================
Kind       Used  As
=========  ====  ==================================================================
SDFHx1     1     the flag, on ``fabric_clk``, off the chains with SI and SE tied
NAND2x1    2     the refusal term; ``HRDATA[0]``'s new D
NOR2x1     3     the flag's D; two with joined inputs as inverters
OAI22x1    2     the flag's next state; ``HRDATA[17]``'s new D
=========  ====  ==================================================================

The equivalence tool proved the changed engine equal to the patched RTL (``make eco-equiv``: ``Verdict: EQUIVALENT (exit 0)``), and sign-off's ``equiv`` and ``rtl`` passed on both configurations.

Spares beside the control units
-------------------------------

From the spare inventory on both databases (``SPARE_CHANGE_BAR`` margin on release 1.5's, bare on the ECO's):

.. code-block:: text

   release 1.5: beside the change units 11 clusters at the margin bar: INVx1 33/33, NAND2x1 44/35, NOR2x1 44/26,
     AOI22x1 22/5, XOR2x1 11/2, SDFHx1 22/6; margin bar met; used: none
   release 1.6: beside the change units 11 clusters at the bare bar: INVx1 33/22, NAND2x1 42/23, NOR2x1 41/17,
     AOI22x1 22/3, XOR2x1 11/1, SDFHx1 21/4; margin bar met; used: 2 NAND2x1, 3 NOR2x1, 2 OAI22x1, 1 SDFHx1

Since the inverters are NOR2 gates, the clusters still hold release 1.2's change with half again as margin.
The scan shift check, given the flag's flop alone as a used spare, traced the nine chains of release 1.5 and shifted 64 bits through each.

Release 1.5 against release 1.6
-------------------------------

Sign-off figures (SS for setup, FF for hold, TT for power) and the project's flat timing of the engine with its 16 routed tiles, in ps unless named:

=============================================  ===============  ===============  ===============  ===============
Figure                                         1.5, 800 MHz     1.5, 900 MHz     1.6, 800 MHz     1.6, 900 MHz
=============================================  ===============  ===============  ===============  ===============
engine setup, func                             +187.4           +48.4            +187.4           +48.4
engine hold, func                              +0.2             +0.2             +0.2             +0.2
flat core_clk setup, func                      +165.3           +26.3            +165.3           +26.3
flat core_clk setup, func, FF                  +269.2           +130.2           +269.2           +130.2
flat core_clk hold, func and shift             +1.3             +1.3             +1.3             +1.3
flat fabric_clk setup, func, SS / FF           +339.8 / +620.3  the same         +295.5 / +599.4  the same
flat fabric_clk hold, func, FF                 +10.1            +10.1            +10.1            +10.1
flat tile to tile hold, func / shift           +29.9 / +50.5    the same         +29.9 / +50.5    the same
flat shift setup, core_clk / fabric_clk        +978.5 / +790.8  +839.5 / +651.8  the same         the same
engine power (mW)                              125.196          140.249          125.196          140.249
static drop VDD, engine (%)                    1.94             2.18             1.94             2.18
=============================================  ===============  ===============  ===============  ===============

Only the ``fabric_clk`` functional group moved: its worst path is now the ``ID`` read from ``ahb_hready`` through ``spare_ahbregs_nand2x1_3`` into ``hrdata_q[0]``, 44.3 ps shorter of slack at SS and 20.9 ps at FF.
Of sign-off's 42 slack items at each grade, 41 are unchanged and one (``setup/shift/FF``) moved by 0.1 ps.
Power rose by 0.4 uW at both grades.
``core_clk`` insertion (366.0 ps), skew (34.5 ps), the tile pins' spread (8.0 and 11.0 ps), the 35,276 ``core_clk`` and 223 ``fabric_clk`` registers of the trees, the SLVT share (3.1%) and the hold-repair cells are release 1.5's, since no cell changed.
``fabric_clk`` insertion at SS rose from 98.1 to 98.7 ps, with its skew at 2.7 ps, which we take to be the coupling of the ECO's new wires to the slave's leaf clock nets; it was not traced.

Hand-off
--------

.. code-block:: text

   gemm_tile.lef: OK
   base_digest: PASS gemm_tile, 29898 instances
   base_digest: PASS gemm_engine, 158767 instances
   view_manifest: PASS, 12 views of gemm_engine version 1.6, commit 3707900346cbceda476b9435c9f7bbe9fb2d3b03 match the manifest
   view_manifest: PASS, gemm_engine.lef gemm_engine.pins equal views/release_1.2's apart from the version header
   131 pin pairs and 16 tiles checked, 1218 pins against the pin order and LEF, 0 faults
   model_vs_routed engine slow: PASS, 2411 paths, worst difference -1.0 ps (out {east_act_data[60]} setup)
   model_vs_routed engine typical: PASS, 2411 paths, worst difference -0.7 ps (out {east_act_data[18]} setup)
   model_vs_routed engine fast: PASS, 2411 paths, worst difference -0.7 ps (out {east_act_data[12]} setup)

``gemm_tile.lef: OK`` is the tile's LEF against release 1.5's committed SHA-256, which release 1.5 compared by hand; the base digests are those of release 1.5's own databases and of the ECO's engine (``make eco-base-digest``), which keeps every instance where release 1.5 put it.

The manifest of ``build/eco/views`` says version 1.6, names both grades, ``compared 1.2``, both base digests, the start digest ``gemm_engine.base`` (2a3cbf37) and the eight spares in use.
The views' timing is within 1.0 ps of the routed engine's at SS, TT and FF, at both grades, and two abutted engines keep the margins of release 1.5.

Not run or weak
---------------

- The ECO's routing held the other nets in its own session on the database, not in a scratch session from the DEF (``eco/release_1.6/README.rst``).
- Three of the testbench's new checks are caught by one run each, and no stuck-at-1 copy of the flag was tried (``runs/2026-12-23_eco_trials.rst``).
- The flag's register is on no scan chain, so scan can neither set nor read it.
