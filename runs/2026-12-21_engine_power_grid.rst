Engine power grid: stacks into the strips and channels
======================================================

Run: the engine's layout from the floorplan to GDS with the netlist of the first layout (``runs/2026-12-21_engine_first_layout.rst``) and the tile's published views, in a scratch build on 4 threads, once with the old grid and once with each new one.
A layout took about a minute.
Sign-off then ran ``--only power,ir`` (5 minutes) and ``--only grid,drc`` (40 minutes) on the routed result, with the bump list from ``scripts/bump_sources.py``, and later its placement, macro, routing and timing checks (9 minutes).

Cause
-----

Sign-off's drop check on the first layout read over 30% on both nets:

.. code-block:: text

   fail drop/VDD: 30.25 % (at most 2.5), 212 mV at u_act_skew.g_row[3].g_delay.line_q[1][6]$_DFF_P_ (18.981, 151.47)
   fail drop/VSS: 31.272 % (at most 2.5), 219 mV at load_slew9975 (18.981, 151.74)

The tiles' supply pins were within 7 mV of the bumps, but the drop grew along every strip and channel.
Outside the tiles the grid had only 42 VDD and 44 VSS stacks from M6 to M9, all on the two M6 straps just north of tile rows 0 and 3.
pdngen had left out the other 1,387 as obstructed, because each M6 strap lay within 1 um of an M8 strap of the other net, or under one of its own net, where the stack's V8 cuts would meet those of the M8 strap's own via.
The cells of the strips and channels were therefore fed from those two rows of stacks through long runs of the M5 and M6 straps and the rails.
The flow's own drop in the final report (70.4% and 71.9%) came from the same gaps, not from its sources as the trial record supposed, and it now reads 1.1% and 1.2%.

Fix
---

The M8 straps are now 0.96 um wide, with one of each net in every 5.4 um gap between the M6 pairs, 0.78 um clear of the M6 straps and 1.24 um from each other.
We measured the clearance that pdngen keeps by moving single M8 straps across the M6 pattern on the floorplan.
A stack needs about 0.6 um to an M8 strap under 1 um wide and 1 um to a wider one, which follows the kit's spacing table for wide M8.
Only the narrower straps leave room for both nets in each gap, so every horizontal channel now has M8 straps of both nets.
pdngen then builds a stack at every M6 and M9 crossing outside the tiles, 652 for VDD and 662 for VSS.

The first layout's full sign-off had also failed drc on the stacks' M7 pads:

.. code-block:: text

   fail rule/M7.W.2: 467 of 'Max. horizontal width of M7 : 640nm' at (110.43, 139.40) in gemm_engine,
        (114.03, 139.78) in gemm_engine, (88.83, 139.40) in gemm_engine and 464 more; stock blocks have none

pdngen filled each 1.6 um crossing with four columns of V6 bars, which made the M7 pads 1.39 um wide.
The stacks of both the engine and the tile grids now have two columns at most, and their pads are 0.628 um wide.
That halves the cuts of each stack, and it raised the drop by 0.04 points on VDD and 0.01 on VSS in the estimates below.
The narrower pads also give back M7 tracks over the tiles, and global routing counted 1.8% more M7 capacity than before.

We compared the grids first on the first layout's routed database with only its supply wiring rebuilt, using sign-off's own drop scripts and instance power.
For the old grid this gave sign-off's figures exactly.

==================================================  ========  ========
Grid                                                VDD       VSS
==================================================  ========  ========
M8 1.6 um, a VDD/VSS pair every 10.8 um (first)     30.25%    31.27%
no M8                                               2.12%     3.20%
M8 1.6 um, one strap per gap, nets alternating      1.40%     2.30%
M8 0.96 um, both nets in every gap                  1.30%     2.04%
the same, stacks two columns wide                   1.34%     2.05%
==================================================  ========  ========

Results
-------

Sign-off on the new layout, routed from the same netlist:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 288 s
   drop/VDD: 1.3777 % (at most 2.5), 9.64 mV at clkbuf_leaf_189_core_clk (3.456, 128.79)
   drop/VSS: 2.125 % (at most 2.5), 14.9 mV at clkbuf_leaf_40_core_clk (4.59, 106.38)

==========================  ===============  ===============
Figure                      First layout     New grid
==========================  ===============  ===============
drop VDD                    30.25% (212 mV)  1.38% (9.6 mV)
drop VSS                    31.27% (219 mV)  2.13% (14.9 mV)
power (TT, workload)        104.8 mW         104.6 mW
stacks outside the tiles    42 / 44          652 / 662
M7 pad of a stack           1.39 um          0.628 um
drc, rules beyond stock     467 (M7.W.2)     none
wire length                 227,113 um       227,202 um
of it on M7                 13,780 um        12,655 um
cells                       28,041           27,624
setup WNS, SS               +95.8 ps         +97.8 ps
hold WNS, FF                +7.1 ps          +7.3 ps
==========================  ===============  ===============

Global routing ended with no overflow, and the router's own check found no violation.
Sign-off's grid, drc, placement, macro and routing checks passed, with 70,185 markers in the rules that stock blocks break too (76,352 before).
The clock tree came out about 20 ps shorter than before (tile clock pins at 263.5 to 280.6 ps before balancing, against 285.9 to 304.7), and repair added 3,413 hold buffers where it had added 3,578.
Sign-off's timing passed as well, with 97.0 ps of setup slack at SS and 4.4 ps of hold at FF, on a scan hop in the psum egress (88.2 and 9.0 ps on the first layout).

Open
----

The worst VSS places are in the west strip, where the activation skew lines draw 4.6 mW in the 8 um strip, about 45 um from the nearest VSS pads at x = 50 um.
``scripts/bump_sources.py`` takes the VSS pads from (50, 50) um on, so it leaves out those of the same lattice that are centred on the west and south edges, which would lie half over the strips.
With them the estimate for VSS is 0.84%.
Whether the chip's bump plan puts pads there, and in what phase to the engine, is not settled, so the bump list is unchanged.
The lattice's phase against the engine's origin is an assumption in any case, because the engine's width is not a multiple of 50 um.

Sign-off's drc checks 198 of the die's 986 windows, and it passed on a second draw (``--seed 2``) as well, so up to two fifths of the die have been checked.
The engine's own build has not been remade with the new grid.
Its bump list is the same, since the M9 straps did not move.
