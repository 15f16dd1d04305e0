Derivative gemm_engine_c4: trial synthesis and outlines
=======================================================

The derivative is release 1.6's function at four PE columns a tile (``derivative/rtl.patch`` on top of ``eco/release_1.6/rtl.patch``).
Both levels were synthesized with the released synthesis settings (``TILE_SYNTH_MORE`` and ``ENGINE_SYNTH_MORE``, the same libraries and dont-use lists) at the derivative's one grade, so the functional core_clk period was 1250 ps where the released levels are laid out at 1111 ps.
The runs were ``make c4-tile-synth`` and ``make c4-engine-synth`` at commit d4a33bb's sources, 4 threads.

Cells
-----

The tile's area with each flop counted as its scan twin is the figure that ``flow/gemm_tile/floorplan.tcl`` prints, and it is the one the core is sized on.

=====================================  ================  ================
Figure                                 gemm_tile_c4      gemm_tile (1.5)
=====================================  ================  ================
cells after synthesis                  11,482            14,329
flops                                  1,460             1,816
cell area (um2)                        1,476.3           1,831.7
cell area with scan twins (um2)        1,582.8           1,964.1
core (um)                              52.110 x 52.380   58.374 x 58.590
netlist share of the core              58.0%             57.4%
die (um)                               53.190 x 53.460   59.454 x 59.670
die area (um2)                         2,843.5           3,547.6
=====================================  ================  ================

.. code-block:: text

   floorplan: cells 1476.3 um2, 1582.8 with scan flops, core 52.110 x 52.380 um (194 rows) at 58.0%

The tile comes out at 80.1% of the released tile's cells and 80.6% of its scan-twin area, close to the four fifths that the column count gives.
The 1250 ps period made little difference, because the tile's synthesis aims at 1.2 times the period and its cones are the same.
The engine's own logic came out at 15,343 cells against release 1.5's 16,763 (91.5%), since only the south bus, the weight enables and the operand beats shrink with the columns.

Tile outline
------------

The core must be near-square, on whole rows (0.270 um) and sites (0.054 um), and the netlist must fill between 57% and 58% of it.
The smallest such core with the released orientation (a little taller than wide) is 965 sites by 194 rows, 52.110 x 52.380 um, at 57.99%.
With the released 0.54 um inset, the die is 53.190 x 53.460 um.
The released 58.374 x 58.590 um core would hold this netlist at 46.3%, which the derivative's floorplan check now stops (``TILE_MIN_UTILIZATION`` = 57 in ``flow/gemm_tile_c4/config.mk``, and ``tests/scripts/test_floorplan_ceiling.py``).

Engine outline
--------------

``flow/gemm_engine/plan.tcl`` derives the engine from the tile's LEF: 4 x 4 tiles in R0, origins on the 0.048 um track pitch, channels just under 12 um, strips of 48 um north, 10 um south, 8 um west and 5 um east, and an outline rounded up to the 1.728 x 2.16 um steps.

.. code-block:: text

   Engine outline 262.656 x 308.880 um, tile 53.190 x 53.460 um
   Tile channels 11.994 um across, 11.964 um down

=====================================  ================  ================
Figure                                 gemm_engine_c4    gemm_engine (1.5)
=====================================  ================  ================
engine's own cells after synthesis     15,343            16,763
die (um)                               262.656 x 308.880 286.848 x 334.800
die area (um2)                         81,129.2          96,036.7
=====================================  ================  ================

The plan's estimate was a tile of about 53.6 um and an engine of about 264 x 309 um (about 81,700 um2).
The tile came out 0.4 um smaller, which takes one width step off the engine.

Not run
-------

No other outline was tried, and the engine's outline was not checked against a chip floorplan, which the derivative does not have yet.
The cell counts are synthesis's, before scan, spares, the clock tree and repair.
