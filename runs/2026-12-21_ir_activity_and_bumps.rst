Static drop: the workload behind it and the bump model
======================================================

Run: sign-off's ``power`` and ``ir`` checks (``--only power,ir``) at both levels on the layouts of the last whole sign-off, each variant with its own output folder, and a phase scan of the engine's bump grid on a reduced model of its supply grid.
The tile ran on its configuration at commit f67d2f1, whose design testbench is still the engine testbench with the tile as ``dut.u_tile_0_0``.
An engine run took 5 to 7 minutes on 2 threads, and the tile's 11 minutes on one.

Activity
--------

Neither configuration named the run that gives power, so sign-off took its default, a run whose name holds ``workload``.
At both levels that was ``test=workload_row``, the row walk of the testbench's sustained workload, as the reports and activity commands of the last whole runs show.
The column walk gives the engine 104.7374 mW against 104.7359 mW for the row walk, so the engine's configuration now names the row walk in a ``[power]`` table.
While we worked, the tile's design bench became the tile testbench (commit e6388f8), whose sustained run is ``test=workload``, and the tile's ``[power]`` table names that run.
The tile figures below are from the engine testbench's row walk at commit f67d2f1, and the tile has not yet run power and drop on its new bench.

.. code-block:: text

   tile    total: 5.272 mW on the run test=workload_row, mode func, corner TT
   tile    drop/VDD: 0.27786 % (at most 0.5), 1.94 mV at _20545_ (26.298, 32.67)
   tile    drop/VSS: 0.32229 % (at most 0.5), 2.26 mV at clkbuf_leaf_3_core_clk (26.298, 23.76)
   engine  total: 104.7 mW on the run test=workload_row, mode func, corner TT
   engine  note: each gemm_tile counts with the 5.272 mW of its own run

The figures are those of the last whole runs, to the digit.
Each SRAM counts 3.78 mW in the engine's runs, the 1.5 mW of the limits on top of the 2.28 mW that its Liberty gives on the workload.

Bump model
----------

The bump list of the last sign-off started the VDD grid at (25, 25) um and the VSS grid at (50, 50) um, so it left out the VSS pads centred on the west and south edges.
The worst VSS point was in the west strip, whose VSS strap at x = 2.432 um was 43 um from the nearest VSS strap under a pad.
Engines abut at 286.848 um, so the chip's 50 um grid falls at every phase somewhere in a row, and no single phase can stand for all engines.
We therefore made ``scripts/bump_sources.py`` take every pad that overlaps the die, edge pads included, and an origin for each rail.

A full drop run takes minutes, so we scanned the phases on a reduced model first.
It holds the M9 straps and the horizontal conductors that tie them (the engine's M8 and M6 straps and the tiles' M6 pins), with each instance's power from sign-off's drop scripts.
The drop below the M6 level was taken from sign-off's run with the old list and held fixed.
The model read 1.01% on VSS where sign-off read 0.97% for the aligned grid with edge pads, and 2.04% on VDD where sign-off read 1.97% at the worst phase.
The scan found the x phase to matter most, because it sets how far the west strip is from the nearest strap under a pad of each rail.
The y phase moved the drop by less than 0.1 point.

===========================================  ==========================  ==========================  ======  ======  ===========================
Variant                                      VDD pads (um)               VSS pads (um)               VDD     VSS     Run
===========================================  ==========================  ==========================  ======  ======  ===========================
old list, no west or south VSS edge pads     (25 + 50i, 25 + 50j)        (50 + 50i, 50 + 50j)        1.354%  2.115%  ``build/ir/engine_row``
aligned checkerboard with edge pads          (25 + 50i, 25 + 50j)        (50i, 50j)                  1.354%  0.970%  ``build/ir/engine_edge``
worst phase of the 2 um scan                 (38 + 50i, 38 + 50j)        (34 + 50i, -6 + 50j)        1.972%  1.675%  ``build/ir/engine_worst``
worst phase after the 0.5 um refinement      (38.432 + 50i, 41.5 + 50j)  (34.832 + 50i, -7 + 50j)    1.968%  1.709%  ``build/ir/engine_worst2``
second-worst x phase                         (44 + 50i, 41.5 + 50j)      (40 + 50i, -7 + 50j)        1.886%  1.664%  ``build/ir/engine_alt``
committed list, worst of each rail           (38 + 50i, 38 + 50j)        (34.832 + 50i, -7 + 50j)    1.972%  1.709%  ``build/ir/engine_binding``
===========================================  ==========================  ==========================  ======  ======  ===========================

.. code-block:: text

   old     drop/VSS: 2.1153 % (at most 2.5), 14.8 mV at clkbuf_6_11__f_core_clk (6.426, 111.24)
   edge    drop/VSS: 0.97029 % (at most 2.5), 6.79 mV at u_desc_sram.u_macro (6.628, 309.504)
   binding drop/VDD: 1.972 % (at most 2.5), 13.8 mV at clkbuf_leaf_254_core_clk (4.05, 113.67)
   binding drop/VSS: 1.7087 % (at most 2.5), 12 mV at u_desc_sram.u_macro (6.628, 309.504)

The committed bump list now holds the worst phase of each rail, and sign-off's run on the committed configuration passes with 1.97% on VDD and 1.71% on VSS against the 2.5% limit.
The VDD worst point is a clock buffer in the west strip, whose VDD strap at x = 6.032 um is 32 um from the nearest strap under a pad at that phase.
The VSS worst point is the descriptor SRAM in the north-west corner.
The aligned grid with edge pads would give 1.35% and 0.97%, but only a chip that breaks its bump pitch at every engine boundary can give it.

Unchecked
---------

The scan ran on the reduced model, at 2 um steps over the whole pitch and 0.5 um in y on the worst x phase, so a phase between its points could read a few hundredths of a point higher.
The neighbouring engines' grids, which join this one at its edges, are not in any of these runs.
Every tile counts with the power of tile (0, 0), and the tiles of other rows and columns were not simulated one by one.
The tile's power and drop on its new design bench were not run here, and the engine will take the tile's new figure from the tile's next whole run.
The reduced model and its scan were a one-off study and are not in the repository, so only the sign-off runs above can be repeated from it.
