Release 1.4: the tile's area and leakage, attempts
==================================================

Question: where did release 1.3's tile put the 101.8 um2 that it holds over the specification's 58% of the core, and which change of the synthesized netlist takes it back while the layout still closes at 1.111 ns; then, how much of the leakage that release 1.3 added can the layout recover?

Runs
----

Every tile below was laid out from synthesis to its final database on 4 threads, in a scratch build folder of its own (``make tile-final TILE_BUILD=... TILE_SYNTH_MORE=...``), three side by side, each in about a minute (two with ``effort=max``).
The two baselines are release 1.2's tile rebuilt at its commit f545c79 and release 1.3's rebuilt at commit 0df6f21, both on this machine.
The attempts ran on commit 6052de5 with the flow of release 1.3 (LVT and SLVT, the floorplan's ceiling at 62%); the leakage runs add the tree stage's recovery, with RVT as committed in 1588e13 and without it as released.

Figures, and what made them:

- floorplan: the floorplan's own count (``flow/gemm_tile/floorplan.tcl``), the synthesized netlist with each flop counted as its scan twin, over the released core of 3,420.1 um2. The specification's 58% is 1,983.7 um2.
- routed area, classes and groups: ``scripts/area_by_class.py`` on the synthesized netlist and on ``6_final.v`` (``make tile-area``). A combinational cell belongs to the register groups that its outputs reach; one that reaches several is split between them.
- slack: ``scripts/group_slack.tcl`` in the router, at 1.111 ns with the tile's SDC (OCV and uncertainty as signed off), setup at SS and hold at FF, after the tree on estimated parasitics and routed on the SPEF. These read a few ps away from sign-off's own timing (release 1.3's tile: +86.4 ps here, +93.0 in sign-off).
- leakage: ``scripts/leakage_by_vt.tcl`` in OpenSTA on ``6_final.v`` at TT; release 1.3's tile reads 31.7 uW here and 33.4 uW in sign-off, release 1.2's 25.3 and 26.2 uW.
- hold cells: instances that the hold repair named ``hold*`` in the final netlist.

Where the area went
-------------------

Release 1.3 against release 1.2, the synthesized netlists (um2, registers as plain flops):

======================  ============  ============  ======
Endpoint group (logic)  Release 1.2   Release 1.3   Change
======================  ============  ============  ======
``u_pe.sum_out``        623.8         701.6         +77.8
``u_pe.align_small``    279.5         290.0         +10.5
``u_pe.product_frac``   96.6          108.4         +11.8
``u_pe.product_exp``    104.9         114.4         +9.5
all others              217.4         209.2         -8.2
whole netlist           1,851.1       1,953.1       +102.0
======================  ============  ============  ======

By cell class the growth is in plain logic (971.5 to 1,060.4 um2) and inverters (118.1 to 130.9), with fewer adder cells (136.0 to 130.0); the SLVT share rose from 9.1% to 20.4% of the cells.
So three quarters of the increase sits in stage N, the add, normalize and round behind ``sum_out``, whose shifters are most of its area (AO32 cells alone are 187 um2 of that cone).
Routed, release 1.3's tile has 2,180.5 um2 of cells against release 1.2's 2,082.8, with 233 hold cells against 285.

Slack of each group in release 1.3's routed tile at 1.111 ns: ``sum_out`` +86.4, ``product_exp`` +87.5, ``align_small`` +97.2, ``product_frac`` +108.2 ps; every other group has at least +294 ps (``align_big_frac``), most several hundred.
So the four large cones, which hold 1,215 of the 1,291 um2 of logic, are also the ones near the clock: slack lies in small cones only, and no uniform or cone-by-cone aim for area can take 101.8 um2 out of logic that is not critical.
Release 1.2's tile, laid out again here at 1.111 ns, misses by 89.1 ps.

Attempts at 58%
---------------

=====================================  ==========  ============  =========  =========  =========  ==========
Synthesis (leak price 0.025 in all)    Floorplan   Synthesized   Routed     Setup SS   Hold FF    Leakage TT
=====================================  ==========  ============  =========  =========  =========  ==========
release 1.2 (1.25 ns, aim 1, 0.04)     58.0%       1,851.1       2,082.8    -89.1      +3.8       25.3
release 1.3 (aim 0.92)                 61.0%       1,953.1       2,180.5    +86.4      +2.9       31.7
aim 1                                  59.0%       1,884.5       2,118.2    +30.4      +3.1       25.7
aim 1.1                                58.0%       1,850.7       2,103.7    +25.4      +3.3       30.7
aim 1.15                               57.9%       1,847.0       2,120.2    +26.7      +3.2       26.7
aim 1.2                                57.7%       1,839.9       2,147.3    +31.4      +4.6       27.7
aim 1.2, 100 ps on three cones         58.1%       1,854.1       2,114.8    +27.7      +3.9       31.1
aim 1.05, effort max                   58.0%       1,852.2       2,117.3    +30.0      +3.3       25.4
aim 1.1, effort max                    57.9%       1,847.6       2,095.6    +27.8      +5.0       27.2
aim 1.15, effort max                   57.7%       1,842.2       2,093.8    +28.3      +4.2       30.2
aim 1.2, effort max (chosen)           57.4%       1,831.7       2,117.9    +32.7      +3.2       33.3
aim 1.2, effort max, 4 tries           57.4%       1,831.1       2,114.6    +23.3      +4.6       33.3
aim 1.25, effort max                   57.6%       1,838.6       2,134.7    +28.4      +3.5       41.0
aim 1.3, effort max                    57.5%       1,835.8       2,153.9    +25.7      +3.0       29.6
=====================================  ==========  ============  =========  =========  =========  ==========

Slack is routed, in ps; areas in um2; leakage in uW.
Synthesis-only runs, not laid out: aim 1.1 with RVT among synthesis's libraries 58.8% (RVT took 8,843 of 14,400 cells and needed larger ones), aim 1 without a leak price 58.7% (over the 28% SLVT share of the synthesis script), aim 1.1 with the goal ``area`` 58.0%, aim 1.1 with 4 tries 58.0%.

Three attempts, each a different synthesized netlist:

1. A uniform aim above 1. The tile had routed with about +30 ps at 1.111 ns from an aim of 1, so synthesis's estimate of these paths is some 30 ps longer than the layout makes them: the tree stage's repair resizes the few cones that need it, on propagated clocks, and release 1.3's aim of 0.92 had bought 60 ps that nothing needed. Aims from 1.1 to 1.3 all routed with +25 to +33 ps, while the netlist shrank to 57.7 to 58.0%; the area levels off above 1.2. Aim 1.1 reached 58.0% (1,983.1 um2, 0.6 um2 under the figure).
2. A split aim: 1.2 for the tile and a synthesis-only margin of 100 ps on the registers of ``sum_out``, ``product_exp`` and ``align_small`` (``tools/tile_critical_margin.tcl``), so that the critical cones are built as at release 1.3's aim and the rest for area. Since those three cones are nearly all of the logic (above), this came to 58.1% and routed no faster (+27.7 ps). Rejected.
3. Highest effort, which searches longer on the sized cells: at aim 1.2 the netlist came to 57.4% (1,964.1 um2), the smallest that routed, with the most setup of any (+32.7 ps). Four tries at that setting gave the same area and less setup. This is release 1.4's synthesis (``flow/gemm_tile/tile.mk``), and the floorplan's ceiling is lowered to 58%.

An RTL change was not needed and none was made.
The routed area rose over the synthesized one by 286 um2 in the chosen run (scan twins 132.4 um2, repair, hold cells, port buffers and the clock tree), against 227 in release 1.3, because the tree stage's repair sizes up what synthesis left slow: the routed cell area, 2,117.9 um2 before the leakage work below, is between release 1.2's 2,082.8 and release 1.3's 2,180.5.

Leakage
-------

All on the chosen netlist. First with RVT among the tile's libraries at every corner (``ASAP7_USE_VT = LVT SLVT RVT``, LVT first, so flops and clock buffers start as LVT), then without it:

==================================================  =========  =========  =========  =========  ==========  ==========  =====
Layout                                              Tree, SS   Routed SS  Routed FF  Routed     SLVT cells  Leakage TT  Hold
                                                    setup      setup      hold       area                               cells
==================================================  =========  =========  =========  =========  ==========  ==========  =====
LVT and SLVT, the repair's own sizing               +28.1      +32.7      +3.2       2,117.9    15.3%       33.3        263
RVT added, the repair's own sizing                  +31.4      +25.7      +5.5       2,104.7    16.0%       26.0        181
RVT added and recovery, margin 20 ps                +20.0      +16.6      +5.8       2,105.9    7.2%        15.5        -
RVT added and recovery, margin 25 ps                +24.9      +21.1      +6.3       2,105.8    7.7%        16.1        182
LVT and SLVT and recovery, margin 25 ps (chosen)    +25.0      +24.8      +3.1       2,118.3    7.6%        24.8        265
==================================================  =========  =========  =========  =========  ==========  ==========  =====

The tree stage's repair sizes every cell together for slack and area, flavour changes included (8,612 of 10,151 resized cells with RVT available, 3,146 of 4,653 without), but it keeps SLVT where it has put it: with RVT, 2,533 SLVT cells leaked 19.3 of the 26.0 uW.
The recovery (``flow/common/vt_recover.tcl``) runs after that repair in the tree stage's hook, on propagated clocks: it moves cells with slack from SLVT to LVT, then from LVT to RVT where the libraries have RVT, most slack first, and keeps a move only if every path through the cell, its drivers' outputs, its loads' outputs and, for a register, the registers on its clock net keeps the margin at SS; any path that falls under the margin afterwards has its moves undone. Hold is then repaired again at FF.
A first version that checked only the cell's own pins and drivers left paths at 17.3 ps under a 20 ps margin, through loads whose output slew had grown; the loads' outputs and the undo pass closed that gap (the 20 ps run above ends at +20.0 after the tree).

RVT took the tile to 16.1 uW (sign-off read 16.7 uW on the layout with RVT, commit 1588e13), but it changes the abstracts: every flavour's implant layer is obstructed over the whole die in the tile's LEF, so the tile's LEF gains ``RVTN`` and ``RVTP`` and the engine's LEF with it.
``make handoff-check`` on that build failed (``gemm_engine.lef differs from views/release_1.2's digest without the header``); with those two obstructions taken out of a copy, the engine's LEF had release 1.2's digest, so they were the only difference.
The engine's LEF is fixed by the chip's floorplan and the tile's is release 1.3's, so the release keeps LVT and SLVT and the recovery moves cells from SLVT to LVT only: 1,221 of the 2,436 SLVT cells moved, and the tile leaks 24.8 uW here, under release 1.2's 26.2 uW, with the tile's LEF equal to release 1.3's (both written by ``make tile-views``, release 1.3's at commit 0df6f21).
The plan's review had found RVT sound for the LEF (``doc/design_review.rst``, G4).

Vt mix of the chosen layout, routed, at TT:

======  =======  ========  ============  ==============
Vt      Cells    Share     Leakage (uW)  Leakage share
======  =======  ========  ============  ==============
SLVT    1,215    7.6%      10.78         43.4%
LVT     14,742   92.4%     14.05         56.6%
======  =======  ========  ============  ==============

With RVT (not released) the mix was 1,221 SLVT cells (7.7%, 10.22 uW), 4,119 LVT (26.0%, 4.91 uW) and 10,510 RVT (66.3%, 0.97 uW).
Release 1.3's tile: 2,326 SLVT cells (14.1%) leaking 17.45 uW and 14,150 LVT leaking 14.27 uW; release 1.2's: 1,675 SLVT (10.8%) with 11.28 uW and 13,869 LVT with 13.99 uW.

Group slack of the chosen layout at 1.111 ns, routed: ``sum_out`` +24.8, ``align_small`` +29.8, ``product_exp`` +35.2, ``product_frac`` +80.4, ``align_big_frac`` +233.6 ps; hold is least on the weight banks (+3.5 ps after the tree) and the inputs.
After the tree ``sum_out``, ``align_small`` and ``product_exp`` all sit at the recovery's margin (+25.0 to +25.1 ps), as the recovery means them to.
The chosen layout was built twice, on 4 and on 8 threads, with the same figures.

Sign-off runs on the two flows
------------------------------

With RVT (commit 1588e13's flow, ``make signoff-tiles`` then ``make signoff-engines SIGNOFF_FLAGS=--record``): all four configurations ended SIGNOFF PASS but for ``record`` at the first tile run, which compared with release 1.3's figures; tile setup +30.8 ps at 1.111 ns and +169.8 ps at 1.25 ns, hold +2.9 ps, 2,105.8 um2 of cells, leakage 16.7 uW, power 6.25 and 7.03 mW; engine setup +27.5 and +166.5 ps, hold +3.1 ps, 119.9 and 134.3 mW.
The engine's post-route ECO stage met real violations there for the first time: 248 hold misses at FF as routed (worst -7.9 ps), which it cleared with 71 delay cells and resized input buffers.
``make project-checks handoff`` then passed every own check (the flat timing once its unannotated-driver check learned that the new tile leaves 29 carry outputs open, commit 269cb20), but ``make handoff-check`` failed on the engine's LEF, which is finding G4 above.

Without RVT (commit fcceb0a's flow, the same two commands): all four SIGNOFF PASS, tile setup +31.6 ps at 1.111 ns and +170.6 ps at 1.25 ns, hold +3.8 ps, 2,118.3 um2, leakage 25.9 uW, power 6.48 and 7.28 mW; engine setup +44.5 and +183.5 ps, hold +0.8 ps, 123.3 and 138.1 mW; the ECO stage found nothing to fix.
``make project-checks handoff`` passed whole, with the engine's LEF and pin order equal to release 1.2's.
These figures were recorded in ``runs/signoff.csv`` (commit 2b8846a) ahead of the release run (``runs/2026-12-22_release_1.4.rst``).
