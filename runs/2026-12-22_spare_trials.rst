Release 1.5: spare cell trials
==============================

Question: where do the spare clusters go so that every register of the tile has one within 15 um and every register of the engine's own logic one within 50 um, with release 1.2's change held beside the AHB slave, the CDC bridge, the operand port and job control; and does the tile still pass equivalence, sign-off's logic group and the early run with the spares in, before it is routed?

Runs
----

The placement hook (``flow/common/spares.tcl``) was first run by hand in the router on release 1.4's global placements (``3_3_place_gp.odb`` of both levels, built at commit f1341e1), followed by detailed placement, and the reach measured from every register's origin to the nearest cluster's centre.
Then the hook ran in the flow of the working tree that became the release commit, on the tile through placement (``make tile-place``), the placed tile's checks, and both levels to the end.

Tile
----

============================================================  ========  ===============  ====================================
Cluster points                                                Clusters  Worst reach, um  Register
============================================================  ========  ===============  ====================================
centroids of each PE's north and south halves                 20        17.9             ``psum_edge[135]``
the same, edge registers counted with the PE they feed        20        16.9             ``g_row[1].g_col[0].u_pe.align_big_frac[3]``
minimax point of each half (L1), edge registers as above      20        18.6             the same
centroids as above, then clusters until all lie within 12.5  28        12.6             ``g_row[0].g_col[2].u_pe.sum_out[28]``
============================================================  ========  ===============  ====================================

The review's estimate of 13.2 um (finding H1) took a PE as an 11.7 x 29.3 um rectangle.
As placed, a PE's 167 registers spread wider than that, and PE (1, 0)'s reach 18.6 um from the best single point of their half, so no choice of one point per half meets 15 um.
The chosen hook keeps the 20 centroid clusters and adds clusters, farthest register first, at the centroid of the uncovered registers near it, until every register lies within 12.5 um; 2.5 um is left for the moves of legalization, the tree and repair.
Six of the eight extra clusters went to the tile's edges and corners (for example ``x01`` at (2.6, 18.4) um by the west pins) and two between PEs (``x05`` and ``x07``).
In the routed tile the worst reach is 12.8 um (``make check-spares``).

Placed tile, with 28 clusters (364 cells, 39.6 um2) in:

- the flow's floorplan check at placement passed: "netlist with scan flops at 57.4% of the core; utilization 60.9% (59.8% without the 364 spare cells of 39.6 um2), 15678 cells, 20.7% SLVT; chains 908 and 908 flops long, 28 spare flops off them"
- the placed netlist proved equal to the RTL with ``scan_en`` at 0 (``make tile-equiv-place``), with no setting changed
- ``make tile-check-placed``: no unconstrained endpoint, no constraint that matches nothing, legal placement, every supply pin connected
- sign-off's ``logic`` group on the placed DEF (size, structure, equiv, rtl, crossings: 5 passed; ``frozen`` not applicable), from a scratch configuration that differs from ``signoff/gemm_tile.toml`` only in the DEF
- sign-off's early run on the placed DEF passed (exceptions, constrained, sdc, placement)

So sign-off's equivalence and structure checks serve the spares as they are, and no pending row was needed.
The first tile laid out to the end and signed off at 800 MHz (before the naming fix below) passed 27 checks and failed only ``record``, on the cell area, which the spares and the tree's extra sinks had raised from 2,118.3 to 2,176.1 um2 against a tolerance of 42.4.
Its setup at SS was +171.8 ps and its hold at FF +3.2 ps, against release 1.4's +170.6 and +3.8 ps.
The sign-off figures were then recorded again from the chosen layout (``make signoff SIGNOFF_FLAGS=--record``).

Engine
------

The first engine trial put clusters up to 118 um from their points (the ``psumegress`` cluster, planned at (109.0, 9.0) um in the south strip, came to rest at (108.7, 127.0)).
The hook had taken the rows next to the point's row by their order in the database, but the rows are cut around the tiles and SRAMs, so the next row in that order can lie anywhere.
It now takes the five nearest rows that can hold a 4 um line of cells, by their span, and shifts the line along a row that ends sooner; every cluster then came to rest within 1.1 um of its point.

=================================================  ========  ===============  ==========================================
Engine                                             Clusters  Worst reach, um  Beside the four units (INV of 33 needed)
=================================================  ========  ===============  ==========================================
one cluster at each of the 12 units' centroids     12        not measured     not counted
then clusters until all lie within 45 um           37        42.8             11 clusters, 33 INV
routed (``make check-spares``)                     37        42.4             11 clusters, 33 INV
=================================================  ========  ===============  ==========================================

The 25 clusters added for reach went to the channels and strips, five of them along the north strip's lower edge, so the release 1.2 sizing rule added none of its own: the 11 clusters within 50 um of the AHB slave, the CDC bridge, the operand port and job control hold 33 INV, 44 NAND2, 44 NOR2, 22 AOI22, 11 XOR2 and 22 flops against the 33, 35, 26, 5, 2 and 6 needed.
The inverters are the binding kind, at exactly the margin; the check counts them and would fail one short.

Faults found on the way
-----------------------

- The first inventory run of the engine failed ``spare_ahbregs_sdfhx10 is clocked from {fabric_clk/rise}, not core_clk/rise``: in a name ``spare_<cluster>_<kind><n>``, a kind that ends in a digit (``sdfhx1``) runs into the index, so ``sdfhx10`` read as kind ``sdfhx``, index 10. Names now put an underscore before the index (``spare_ahbregs_sdfhx1_0``).
- The first inventory run of the tile failed 719 flops as off the chains: the repair had put inverter pairs on ``scan_en``, which the check's trace did not pass. It now follows buffers and inverters and wants an even count.
- The router keeps a dont_touch spare or tie net from ``connect``, ``disconnect`` and removal (ODB-0369, ODB-0372, ODB-0362). The check's script tests clear it first, as a metal-only fix will have to (``doc/integration.rst``, Spare cells).

Not tried
---------

Other cluster contents, the engine's clusters at a reach of 40 um, and a tile without the eight added clusters under a relaxed reach were not tried.
The tie cells' loading was not measured: the kit's tie cells have no capacitance limit, and sign-off's electrical check passed both levels.
