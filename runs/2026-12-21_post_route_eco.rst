Post-route ECO stage
====================

Both levels now pass through an ECO stage between detailed routing and the final stage (``flow/common/eco.tcl``, the eco stage of ``tile.mk`` and ``engine.mk``).
It reads ``5_3_fillcell.odb``, extracts each corner's SPEF with the platform's RC rules and times the block under the level's own SDC with ``scan_en`` free.
If any corner misses setup or hold, or any net breaks a slew, capacitance or fanout limit, it repairs by sizing and buffering, legalizes with every unchanged cell locked, routes the changed nets incrementally, refills and reconnects the supplies.
It then writes ``5_route.odb`` for the final stage, and ``5_4_eco.rpt`` lists each inserted, resized and removed cell and each rerouted net with the slacks before and after.
A block with nothing to fix is copied through byte for byte.
The engine counts slack under zero as failing, and the tile counts hold under 6 ps (``ECO_HOLD_MARGIN``), because flat timing of the engine reads hold inside a tile up to 6 ps worse.

Current tile and engine
-----------------------

We ran the stage through make on copies of the signed-off builds (``build/eco/gemm_tile`` and ``build/eco/gemm_engine``, 4 threads, commit 73a61e6).
The tile's route stage was taken as built (``-o``), because that build has been placed again since it was routed and its stamps no longer lead to the routed database.
Neither had anything to fix:

.. code-block:: text

   ECO: slow   as routed: setup WNS 52.39, TNS 0.00; hold WNS 29.10, TNS 0.00
   ECO: fast   as routed: setup WNS 564.19, TNS 0.00; hold WNS 9.81, TNS 0.00
   ECO: nothing to fix (setup margin 0, hold margin 6), so the routed database passes on unchanged

   ECO: slow   as routed: setup WNS 123.61, TNS 0.00; hold WNS 27.66, TNS 0.00
   ECO: fast   as routed: setup WNS 247.89, TNS 0.00; hold WNS 9.42, TNS 0.00
   ECO: nothing to fix (setup margin 0, hold margin 0), so the routed database passes on unchanged

At both levels ``5_route.odb`` equals ``5_3_fillcell.odb``, and the final stage then gave ``6_final.odb``, ``.def`` and ``.v`` identical to those of ``build/gemm_tile`` and ``build/gemm_engine``.
A second ``make engine-final`` ran nothing.
The engine copy had been rebuilt from synthesis on the way, and its synthesized, placed, clock-tree and routed databases were identical to the original's.

Demonstration on a routed engine with hold misses
-------------------------------------------------

None of the cached routed engines had a miss.
The final-stage status of ``build/engine-fix`` (and its ``run1`` and ``run2_pdn``) and of ``build/engine-pdn`` (with ``base`` and ``mc2``) shows hold at the fast corner between +7.1 and +9.2 ps.
We therefore built a variant into ``build/eco/engine-hold-20`` from the floorplan with ``HOLD_SLACK_MARGIN = -20`` (ps) in place of 10.
A negative margin stops the hold repair after the tree and at global routing 20 ps short of zero, so the routed engine keeps real misses, as a flow with a too small margin would.
A first try with a margin of 0 still had 8.1 ps in hand at the fast corner after routing, and the stage found nothing to fix there (``build/eco/engine_hold0.log``).

The variant as routed missed hold at 285 endpoints:

.. code-block:: text

   u_asg_intake.in_expert_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  244.69  231.36  -13.33 (VIOLATED)
   ECO: as routed: 0 setup and 285 hold violating endpoints, 0 slew, 0 capacitance and 0 fanout violations

Sign-off's slack check on the same layout without the ECO (its final stage run straight from ``5_3_fillcell.odb``, in ``build/eco/engine-hold-20-asrouted``) agreed:

.. code-block:: text

   fail hold/func/FF: -0.013602 ns (at least 0), op_rsp_data[16] to u_operand_port.rsp_data_q[16]$_DFF_P_/D; 285 of 15036 endpoints miss, by 1.593 ns in all
   fail hold/func/SS: -0.005856 ns (at least 0), u_act_ingress.west_store_q[2][119]$_DFFE_PP_/QN to u_act_ingress.west_store_q[1][90]$_DFFE_PP_/SI; 16 of 15036 endpoints miss, by 0.04475 ns in all

The stage repaired hold with 1,336 buffers (1,117 BUFx2 and 219 BUFx4) and 106 resized buffers, removed nothing and rerouted 2,396 nets.
Legalization moved only the new and resized cells, at most 3.4 um.
The router's incremental pass went from 30 violations to none in three iterations, and antenna checking found none.

.. code-block:: text

   ECO: 1336 inserted, 106 resized, 0 removed, 2396 nets rerouted, 0 DRC violations after routing
   ECO: slow   setup WNS   159.05 ->   160.93, TNS      0.00 ->      0.00; hold WNS    -7.19 ->    15.03, TNS    -48.57 ->      0.00
   ECO: fast   setup WNS   271.42 ->   269.26, TNS      0.00 ->      0.00; hold WNS   -13.33 ->     2.46, TNS  -1567.78 ->      0.00

The ECO's own timing is from its extraction (``5_4_eco.log``), sign-off's from ``signoff run --only slack,electrical`` on scratch copies of ``signoff/gemm_engine.toml`` pointing at each layout's DEF (``build/eco/signoff/hold-20-before`` and ``hold-20-after``, 2 to 3 minutes each).
The cell counts and areas come from ``make engine-status`` on each ``6_final``.

========================================  =====================  =====================
Figure                                    As routed              After the ECO
========================================  =====================  =====================
ECO setup WNS, slow / fast (ps)           +159.1 / +271.4        +160.9 / +269.3
ECO hold WNS, slow / fast (ps)            -7.2 / -13.3           +15.0 / +2.5
ECO hold TNS, fast (ps)                   -1,567.8               0
setup / hold violating endpoints          0 / 285                0 / 0
slew / capacitance / fanout violations    0 / 0 / 0              0 / 0 / 0
DRC violations after routing              0                      0
cells (without fill and taps)             25,020                 26,356
cell area (um2)                           3,743                  3,849
sign-off setup, SS (ps)                   +165.5                 +165.7
sign-off hold, SS / TT / FF (ps)          -5.9 / -10.0 / -13.6   +18.9 / +7.7 / +3.2
sign-off slack                            FAIL, 36 of 42 items   PASS, 42 of 42 items
sign-off electrical                       PASS, 13 of 13 items   PASS, 13 of 13 items
========================================  =====================  =====================

The shift mode gave the same hold figures as the functional one in both runs.
The repair's own table shows that 461 buffers had cleared every miss on global-route wires, and the repair went on padding ends that met hold narrowly up to 1,336.
That cost area the misses did not need, and it left 2.5 ps at the fast corner after extraction.

Open and unchecked
------------------

* The retry on ``DRT-1231`` (every signal net routed again from its guides) never ran, since the router did not stop on any of these databases.
* Setup, slew, capacitance and fanout repair were not exercised, because no database had such a violation.
* Only sign-off's slack and electrical groups ran on the repaired variant. Its drc, lvs, antenna and routing checks and the equivalence check of the repaired netlist were not run.
* Sign-off itself (``make signoff``) was not run from a clean checkout. A clone at commit 8794580 did rebuild both layouts with ``make tile-views engine-final THREADS=4`` in 3 minutes, with nothing to fix at either level, and its ``6_final.odb`` and ``.def`` equal those of ``build/gemm_tile`` and ``build/gemm_engine``.
