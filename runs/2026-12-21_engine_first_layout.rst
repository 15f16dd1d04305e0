First engine layout with the PE_COLS = 5 tile
=============================================

Run: ``make -f flow/gemm_engine/engine.mk engine-views`` from synthesis to the hand-off views, with the tile's routed views of ``PE_COLS`` = 5 (59.454 x 59.670 um, taken at 06:16), 4 threads.
The SRAM has only a typical view, so its paths carry the 10% derate and are estimates.

The outline came to 286.848 x 334.800 um, with channels of 11.970 um across and 11.994 um down.
Those are the widest channels under 12 um that keep every tile origin on the 0.048 um track pitch of the tiles' M4 and M5 pins.
Synthesis gave 16,195 cells with 5,914 registers, scan added twins to 5,900 flops, and the engine's core flops joined the tile chains as eight slices of 711 or 712 flops, with 212 fabric flops on chain 8.

Tile clock balance
------------------

The tree builder put every tile on a leaf buffer of its own but left their pins 20 to 25 ps apart, which is more than the tile-to-tile hold margin allows.
A first balance that sized the early tiles' leaf buffers towards the latest pin left 20.0 ps (SS) and 19.3 ps (FF) once routed, because it aimed at an outlier.
``clock_balance.tcl`` now sizes each of the 16 leaf buffers towards the tiles' mean arrival, and the two SRAM clock buffers towards the registers' mean:

.. code-block:: text

   Engine: tile clock pins 285.9 to 304.7 ps, balanced to 292.5 to 298.2 ps
   Engine: u_desc_sram.u_macro/clk at 434.4 ps, registers' mean 434.3 ps

A second balance on the global routes was tried and dropped.
Its estimate put the pins 29 ps apart where extraction later found 10 ps, and no size it chose was better than the one it had.

==========================  ================  ================  ================
Spread of tile clock pins   Tree builder      Towards latest    Towards mean
==========================  ================  ================  ================
late (SS), after the tree   18.8 ps           13.8 ps           5.7 ps
late (SS), routed                             20.0 ps           10.4 ps
early (FF), routed                            19.3 ps           6.5 ps
==========================  ================  ================  ================

Results
-------

=============  ===========  ======  ===========  ========  ===  ======  =========
Stage          WNS SS       TNS SS  Hold FF      Overflow  DRC  Cells   Cell area
=============  ===========  ======  ===========  ========  ===  ======  =========
placement      +185.7 ps    0       -3.7 ps                     21,948  3,506 um2
clock tree     +61.6 ps     0       +10.0 ps                    23,905  3,693 um2
routed         +95.8 ps     0       +7.1 ps      0         0    28,041  3,999 um2
=============  ===========  ======  ===========  ========  ===  ======  =========

Cells and cell area count the engine's own cells without fill and taps.
The die is 96,037 um2, and the engine's cells fill 10.5% of the core outside the macros.
SLVT cells are 1.9% of them.
At placement and after the tree the timing is estimated from the placement, and after routing it is read with the extracted SPEF.
The routed figures are:

.. code-block:: text

   slow: setup WNS 95.8 ps, TNS 0.0 ps; hold WNS 23.6 ps, TNS 0.0 ps
   fast: setup WNS 224.7 ps, TNS 0.0 ps; hold WNS 7.1 ps, TNS 0.0 ps
   tile clock pins: late 252.0 to 262.4 ps, early 132.3 to 138.8 ps

Global routing ended with no overflow, and the router's own check found no violation.
Hold repair added 1,487 buffers after the tree and 2,091 more at global routing, mostly on short scan hops, which is most of the growth from 21,948 to 28,041 cells.
``scripts/check_engine_pins.py`` passed on the routed DEF (131 pin pairs, 16 tiles).
Sign-off's slack, clocks and electrical checks passed on this layout, with the tile timed by its slow view standing in for the typical one that it does not have yet:

.. code-block:: text

   setup_slack_ns=0.088248 hold_slack_ns=0.009028 clock_latency_ns=0.36 clock_skew_ns=0.024691
   port_skew_ns=0.012393 clock_slew_ps=22.835

Its layout checks (placement, macros, grid, routing) passed on the layout that the same scripts made with the tile's earlier views.

Open and unchecked
------------------

The latest register clock arrival at SS is about 440 ps with the tiles' internal latency counted from their views, under the 595 ps limit, but the flat measurement across the tiles is not made here.
The weight slices run down the middle vertical channel rather than over the tiles on M7 (M7 carries 13,780 um of 227,113 um).
The flow's own drop figure is not valid (see the trial record), and no drop analysis with the bump sources has run, because the power check needs the testbench's workload.
