Engine flow trial on early tile views
=====================================

Run: the engine's synthesis, floorplan, placement, clock tree and routing with ``flow/gemm_engine/engine.mk``, first against a stand-in tile abstract made under ``build/`` for the mechanics only, then against the tile's first routed views (``PE_COLS`` = 4) while the engine RTL had already moved to ``PE_COLS`` = 5.
Neither set of figures describes the design, and none is kept.
Three things in the scripts were wrong, and all three are fixed.

scan_en against two clocks
--------------------------

The SDC gave ``scan_en`` an input delay on both clocks.
Its fabric_clk delay (800 ps) then counted as a crossing into every core register's SE pin, bounded at 1,250 ps, and placement read:

.. code-block:: text

   u_psum_egress.g_col[3].south_q[125]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1195.13 1398.75 -203.62 (VIOLATED)

We now time ``scan_en`` against core_clk alone, and its paths into the fabric flops keep the crossing's bound.
In the flow, where ``scan_en`` is free, its paths get the shift period through a multicycle path that sign-off never reads, because sign-off holds ``scan_en`` constant in both modes.
With the tile's views the enable into the 16 tiles had missed by 54 ps, since the tile asks for it about 495 ps before the edge.

SRAM clock pins
---------------

The SRAM clock pins were first put back on the leaf net of a neighbouring register, then on the net that feeds that leaf's buffer.
In both cases the 25 fF clock pin slowed a whole branch, and the SRAM became the latest sink of the tree:

.. code-block:: text

   369.40         network latency u_act_ingress.centre_q[27]$_DFF_P_/CLK
            468.04 network latency u_desc_sram.u_macro/clk

Each SRAM now gets a buffer of its own beside that leaf buffer, fed from the same net, and its size is chosen to meet the registers' mean latency.

Port widths
-----------

``pins.tcl`` had the bus widths typed in, and the move to ``PE_COLS`` = 5 left 128 south pins to the flow's own pin placer, on the east edge.
It now reads every bus from the netlist, takes each column's share of ``south_psum_data`` from the tile's ``psum_out`` pins, and stops when a port is left without a place or the tile's views have fewer ``psum_out`` bits than the RTL needs.

The SRAM row's later figures come from the first run with the ``PE_COLS`` = 5 tile.

===========================  ===============  ========
Figure                       Before           After
===========================  ===============  ========
setup WNS at placement, SS   -203.6 ps        +80.3 ps
SRAM clock latency, SS       468 ps           418 ps
registers' mean latency, SS  about 370 ps     416 ps
===========================  ===============  ========

The flow's own drop analysis in the final report gives 70% and more, because it feeds the grid at no real source and reads M8 and M9 through the values set in ``final_report.tcl``.
We do not use it, and the drop is left to sign-off with the bump sources from ``scripts/bump_sources.py``.
