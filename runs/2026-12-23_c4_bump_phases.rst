Bump phases of the derivative engine
====================================

The derivative engine ``gemm_engine_c4`` (262.656 x 308.880 um) has 25 M9 straps of each rail at a pitch of 10.8 um, VDD from x = 6.032 um and VSS from x = 2.432 um.
The chip's bumps are 16 um pads on a 50 um grid for each rail.
Abutted derivative engines step through that grid by about 14.4 um in x and 8.9 um in y, so every phase of it occurs in the array, and the engine's bump file must hold the worst phase of each rail.
Until now ``signoff/gemm_engine_c4.bumps.toml`` held the released engine's phases (``runs/2026-12-21_ir_activity_and_bumps.rst``), which had been found on a reduced model of the released grid.
We repeated the scan on the derivative's routed layout with sign-off's own checks.

Method
------

``scripts/bump_phase_scan.py`` writes a bump file for each asked phase with ``scripts/bump_sources.py``, runs ``signoff run --only power,ir -j 2`` on a copy of ``signoff/gemm_engine_c4.toml`` that includes that file, with an output folder of its own, and reads ``drop/VDD`` and ``drop/VSS`` from the run's ``report.json``.
Each run measures one phase of VDD and one of VSS, because the two rails are solved apart.
A drop is only taken from a run whose ``ir`` note gives the number of feed points that the scan computed for that phase, and a run that fails to run stops the scan.
Two runs went side by side at 2 threads each, and a run took 5.5 to 7.7 minutes.

A strap is fed when it lies within 8.8 um of a pad's centre (half the pad and half the 1.6 um strap), so the bump file changes with the x phase only where a strap enters or leaves a pad.
In the ranges of the 1 um scans below these points are 1.2 to 2.8 um apart, so those scans ran every bump file in their range.
Phases that give the same feed points were run once, and the script takes the earlier run for them.
The y phase moves the feed points along every fed strap and gives a new file at every step.

We ran the x phase of both rails in 5 um steps at the released y (38 um for VDD, -7 um for VSS), then in 1 um steps around the worst x, then the y phase at the worst x in 10 um steps and in 2 um steps around the worst y.
The last pair of runs took VDD to 1 um steps at its worst y and VSS two steps further south, because its drop was still rising at the edge of the 2 um steps.
Every run saw 101.536 mW, with each tile at the 5.153 mW of the tile's sign-off run (``build/signoff/gemm_tile_c4``).

Results
-------

The table gives the centre of one pad of each grid.
The run on the released phases agrees with the engine's whole sign-off run before this change (``build/signoff/gemm_engine_c4``), which read 1.6419% and 1.4983% too.

===============  ============  =======  ============  =======  ====================================
Step             VDD pad (um)  VDD      VSS pad (um)  VSS      Run (build/bumpscan/)
===============  ============  =======  ============  =======  ====================================
released phases  (38, 38)      1.6419%  (34.832, -7)  1.4983%  ``released/vdd_38_38_vss_34.832_-7``
x, 5 um          (0, 38)       1.1163%  (0, -7)       0.9521%  ``scan/vdd_0_38_vss_0_-7``
                 (5, 38)       1.0790%  (5, -7)       0.9153%  ``scan/vdd_5_38_vss_5_-7``
                 (10, 38)      0.9576%  (10, -7)      0.9349%  ``scan/vdd_10_38_vss_10_-7``
                 (15, 38)      1.2200%  (15, -7)      1.1354%  ``scan/vdd_15_38_vss_15_-7``
                 (20, 38)      1.1259%  (20, -7)      1.0670%  ``scan/vdd_20_38_vss_20_-7``
                 (25, 38)      1.1143%  (25, -7)      1.3981%  ``scan/vdd_25_38_vss_25_-7``
                 (30, 38)      1.2269%  (30, -7)      1.2123%  ``scan/vdd_30_38_vss_30_-7``
                 (35, 38)      1.2223%  (40, -7)      1.4419%  ``scan/vdd_35_38_vss_40_-7``
                 (45, 38)      1.5536%  (45, -7)      0.9904%  ``scan/vdd_45_38_vss_45_-7``
x, 1 um          (36, 38)      1.2223%  (43, -7)      1.4394%  ``scan/vdd_36_38_vss_43_-7``
                 (37, 38)      1.6429%  (31, -7)      1.2114%  ``scan/vdd_37_38_vss_31_-7``
                 (41, 38)      1.5637%  (32, -7)      1.2114%  ``scan/vdd_41_38_vss_32_-7``
                 (42, 38)      1.5637%  (33, -7)      1.4983%  ``scan/vdd_42_38_vss_33_-7``
                 (46, 38)      1.5536%  (37, -7)      1.4419%  ``scan/vdd_46_38_vss_37_-7``
                 (48, 38)      1.1173%  (41, -7)      1.4394%  ``scan/vdd_48_38_vss_41_-7``
y, 10 um         (37, 8)       1.5824%  (34.832, 3)   1.5350%  ``scan/vdd_37_8_vss_34.832_3``
                 (37, 18)      1.6331%  (34.832, 13)  1.5487%  ``scan/vdd_37_18_vss_34.832_13``
                 (37, 28)      1.4851%  (34.832, 23)  1.6157%  ``scan/vdd_37_28_vss_34.832_23``
                 (37, 48)      1.6814%  (34.832, 33)  1.5546%  ``scan/vdd_37_48_vss_34.832_33``
y, 2 um          (37, 44)      1.5416%  (34.832, 19)  1.6591%  ``scan/vdd_37_44_vss_34.832_19``
                 (37, 46)      1.5240%  (34.832, 21)  1.6319%  ``scan/vdd_37_46_vss_34.832_21``
                 (37, 50)      1.6717%  (34.832, 25)  1.6036%  ``scan/vdd_37_50_vss_34.832_25``
                 (37, 52)      1.6421%  (34.832, 27)  1.6139%  ``scan/vdd_37_52_vss_34.832_27``
y, last          (37, 47)      1.7057%  (34.832, 15)  1.5351%  ``scan/vdd_37_47_vss_34.832_15``
                 (37, 49)      1.6837%  (34.832, 17)  1.7677%  ``scan/vdd_37_49_vss_34.832_17``
===============  ============  =======  ============  =======  ====================================

The worst phases are VDD (37 + 50i, 47 + 50j) um and VSS (34.832 + 50i, 17 + 50j) um, in the runs ``scan/vdd_37_47_vss_34.832_15`` and ``scan/vdd_37_49_vss_34.832_17``.
``ENGINE_BUMP_OPTIONS`` in ``flow/gemm_engine_c4/level.mk`` now holds them, and ``make c4-engine-bumps`` wrote the new ``signoff/gemm_engine_c4.bumps.toml`` from the routed DEF without running any layout stage again.
The file holds 256 VDD and 240 VSS feed points, and its header folds the VDD grid to (37 + 50i, -3 + 50j) um.
``signoff/gemm_engine.bumps.toml`` is unchanged.

.. code-block:: text

   released/vdd_38_38_vss_34.832_-7  drop/VDD: 1.6419 % (at most 2.5), 11.5 mV at clkbuf_leaf_170_core_clk (3.51, 95.85)
   released/vdd_38_38_vss_34.832_-7  drop/VSS: 1.4983 % (at most 2.5), 10.5 mV at clkbuf_leaf_73_core_clk (3.564, 104.76)
   scan/vdd_37_47_vss_34.832_15      drop/VDD: 1.7057 % (at most 2.5), 11.9 mV at clkbuf_leaf_73_core_clk (3.564, 104.49)
   scan/vdd_37_49_vss_34.832_17      drop/VSS: 1.7677 % (at most 2.5), 12.4 mV at u_desc_sram.u_macro (6.628, 284.064)

The x phase matters most, as on the released engine.
At the worst x phases none of the three west straps of a rail is under a pad (VDD 6.032, 16.832 and 27.632 um, VSS 2.432, 13.232 and 24.032 um), and the nearest fed strap (VDD 38.432 um, VSS 34.832 um) is 32.4 um from the west-most one.
Every worst point of these phases lies in the west strip, or in the descriptor SRAM at its north end.
The VDD files at x = 37 and 38 um differ only in one strap (178.832 um against 146.432 um), and their drops by 0.001 point.
The VSS files at x = 33 and 34.832 um differ in the same way and give the same drop, so we kept the released 34.832 um.

For VSS the y phase sets the north edge.
At y = 17 um the northern row of VSS pads is centred at 317 um and lies wholly off the die (its lower edge is at 309 um, above the die's 308.88 um).
The highest VSS feed points are then at 275 um, 34 um below the north edge, and the descriptor SRAM in the north-west corner takes the worst drop.
At y = 15 um that row still feeds the straps at 307 um, and the drop is 1.5351% (``scan/vdd_37_47_vss_34.832_15``).
The row leaves the die at y = 16.88 um, and the highest feed points rise with y after that, so the VSS drop is largest just above that phase.
We took 17 um rather than 16.88 um to keep the file clear of a pad edge that meets the die's edge, which moves the top feed points up by 0.12 um.

For VDD the worst point is a clock buffer in the west strip.
The VDD drop moves by up to 0.18 point between neighbouring 1 um phases (1.5240% at y = 46 um, 1.7057% at 47 um), with no strap or edge that we could point to.

Confirm run
-----------

``signoff run signoff/gemm_engine_c4.toml --only power,ir -j 2 --out build/bumpscan/confirm`` on the new file gave the scan's figures.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 352 s
           note: static, with ideal supplies: VDD at the 256 points of power.sources; VSS at the 240 points of power.sources
   drop/VDD: 1.7057 % (at most 2.5), 11.9 mV at clkbuf_leaf_73_core_clk (3.564, 104.49)
   drop/VSS: 1.7677 % (at most 2.5), 12.4 mV at u_desc_sram.u_macro (6.628, 284.064)

Both rails pass the engine's 2.5% limit with about 0.7 point to spare.

Runs and failures
-----------------

The scan took 26 runs and the failed attempt below, in 104 minutes of wall time, and the confirm run took 6 minutes more.
The first attempt of ``scan/vdd_37_44_vss_34.832_19`` failed in power, because the derivative's sources were rebuilt under ``build/c4/src`` while its bench compiled.

.. code-block:: text

   power is 'error': the bench does not build: %Error: Cannot find file containing module: 'build/c4/src/tb/gemm_engine_tb.sv'

The scan stopped there, and we ran that pair and the one queued behind it again in the same folders.

Unchecked
---------

The y phase was scanned only at x = 37 um for VDD and x = 34.832 um for VSS, and the x phase only at the released y, so a pair of phases that is worse in both could have been missed.
In y the scan has 1 um steps from 46 to 50 um for VDD and 2 um steps from 13 to 27 um for VSS, with 10 um steps elsewhere, and since VDD moved by 0.18 point within 1 um, a phase between the points could read somewhat higher.
The VSS worst between y = 16.88 and 17 um was not run.
The neighbouring engines' grids, which join this one at its edges, are not in any of these runs, and every tile counts with the power of the tile's own run.
