Hold repair in release 1.0: what the cells sit on, and why
==========================================================

This record measures the hold-repair cells of release 1.0 (commit 6ec663e), finds their causes, and gives the fixes that went into the next layout of both levels.

Method
------

``make hold-cells`` (``tools/checks.mk``) runs three steps on one routed level:

1. ``scripts/hold_cells.py`` reads the routed netlist and the fast-corner Liberty views, takes the instances that hold repair inserted (named ``hold<N>``, the repair's own naming), and follows each one back to the first driver that is not a repair cell and forward to its loads.
   It puts each cell into the first class that fits: ``scan_hop`` (a register's QN to the SI pin of a register of the same level), ``scan_level`` (a chain's hop across the level's edge), ``sram_pin``, ``level_input`` (the path starts at an input port of the level), ``from_block`` (it starts at a tile's output pin), ``reg_to_reg``, ``into_block`` and ``other``.
2. ``scripts/hold_hops.tcl``, in OpenSTA at FF on the flow's SPEF with ``scan_en`` free (as the flow's repair times it), times every scan hop and every load of a repair cell: hold slack, the delay of the repair cells on the path (slack less that delay is the slack before repair, at the same clock tree), and the clock arrival at the launching and the capturing register.
   With ``scan_en`` held at 1 this timer passes no clock through a clock gate whose test enable is 1, which leaves the hops behind gates untimed, so the flow's reading is used.
3. ``hold_cells.py`` again, with those tables and sign-off's per-instance power table of the same layout (``power/instances.tsv``, TT, the sustained workload named in each level's ``[power]``), sums count, area and power by class.

The inputs were the release run's build (the clean clone of 6ec663e, ``make signoff handoff RELEASE=1``; ``runs/2026-12-21_release_1.0.rst``), read in place, with release 1.0's own tile SDC (``git show 6ec663e:constraints/gemm_tile.sdc``), because the working tree's differs.
Each figure below is from that one invocation at each level, with the scripts as of commit 76b4614.

The scripts fail on inputs they can't use, and were seen to: ``tests/scripts/test_hold_cells.py`` (``make script-test``, in CI) feeds ``hold_cells.py`` an unknown cell, a power table without a repair cell, an unparsed power line and an empty hop table, each of which ends in ``hold_cells: FAIL`` and status 1; ``hold_hops.tcl`` printed ``hold_hops: FAIL, LIBS is not set`` without its libraries and ``hold_hops: FAIL, ENDS names no_such_pin/X, which is no pin or port`` with a bad list, and wrote no table either time.

Counts, area and power
----------------------

Power is sign-off's at TT on the sustained workload; the tile's figures are for tile (1, 0), the tile that sign-off's tile run measures.
The engine's table holds the engine's own cells only: its 16 tiles count as tile (1, 0) each in the engine's power.

.. code-block:: text

   gemm_tile: 1268 repair cells, 98.7 um2, of 16472 cells and 2167.9 um2
     class         cells  area um2 internal uW switching uW leakage uW
     scan_hop        253      19.0       15.72         4.28      0.260
     scan_level        8       0.7        0.20         0.07      0.015
     level_input     992      77.9      140.51        40.42      1.024
     reg_to_reg       15       1.1        1.41         0.41      0.015
     level power from the table: internal 4.032, switching 2.574, leakage 0.0224 mW

   gemm_engine: 3234 repair cells, 267.6 um2, of 27451 cells and 3955.3 um2
     class         cells  area um2 internal uW switching uW leakage uW
     scan_hop        807      62.1       97.82        27.28      0.804
     scan_level       50       4.3        7.07         2.37      0.063
     sram_pin        123       9.6        0.18         0.14      0.178
     level_input    1114      96.2      122.10        34.38      1.531
     from_block      844      71.1      167.28        36.85      0.869
     reg_to_reg      216      18.1       25.58         5.91      0.259
     other            80       6.2        0.25         0.28      0.108
     level power from the table: internal 13.554, switching 3.595, leakage 0.3027 mW

In the tile the repair cells are 7.7% of the cells, 4.6% of the cell area and 204 uW (3.1%) of the tile's 6.63 mW, 1.3 uW of it leakage (5.9% of the tile's leakage).
In the engine's own logic they are 11.8% of the cells and 531 uW; with 16 tiles the engine carries 23,522 repair cells and about 3.8 mW of its 126.5 mW.
The share of the driving registers' extra load is not in these figures: the table gives each cell its own output's switching.

Where they sit
--------------

.. code-block:: text

   hold slack at FF before repair -> after, ps (min, 10%, median, 90%, max)
   gemm_tile
     scan_hop     248 ends  [-3.4, 3.6, 8.5, 11.6, 17.1]    -> [13.3, 17.4, 20.7, 26.4, 33.7]
     level_input  282 ends  [-35.3, -34.2, -31.0, -20.2, 2.3] -> [9.9, 13.1, 17.0, 25.2, 43.7]
     reg_to_reg    15 ends  [12.5, 12.7, 15.1, 16.7, 17.9]  -> [23.2, 23.4, 25.2, 26.6, 28.2]
   gemm_engine
     scan_hop     700 ends  [-21.9, 3.1, 9.1, 10.1, 14.3]   -> [13.5, 19.7, 21.3, 24.7, 53.1]
     sram_pin      45 ends  [-22.6, -18.1, -3.1, 12.0, 16.8] -> [21.6, 25.9, 31.1, 37.5, 45.4]
     level_input  206 ends  [-29.0, -24.3, -17.2, 15.1, 47.8] -> [12.2, 17.0, 20.3, 46.5, 68.8]
     from_block   441 ends  [16.4, 18.3, 23.0, 27.4, 29.5]  -> [34.6, 38.7, 44.9, 49.1, 51.8]
     reg_to_reg   109 ends  [-7.1, 0.5, 11.3, 28.5, 34.0]  -> [12.5, 20.9, 29.9, 44.1, 50.5]
     other         41 ends  [38.0, 39.1, 41.3, 43.0, 46.5]  -> [61.1, 64.2, 66.0, 67.8, 68.5]

   scan hops: capture minus launch clock arrival, ps (min, 10%, median, 90%, max)
     gemm_tile    1794 hops [-6.3, -0.5, 0.0, 0.5, 6.5];  248 repaired [-6.3, -2.3, 0.2, 2.8, 6.5]
     gemm_engine  5508 hops [-16.4, -0.5, 0.0, 0.5, 16.6]; 702 repaired [-16.4, -0.6, 0.3, 2.6, 16.6]

The earlier statement that nearly all repair cells sat on scan hops was wrong: in the tile 78% sit on its inputs, and scan hops hold 20% in the tile and 25% in the engine.

Causes
------

Each was checked with the figures above and with the runs named.

1. Chain order: not a cause.
   The clock arrivals at the two ends of a scan hop differ by 0.2 ps at the median and by at most 6.5 ps in the tile and 16.6 ps in the engine, and the repaired hops have the same spread as the others.
   Stitching by location before the tree exists does not set late leaves against early ones here, because a serpentine's neighbours share a leaf buffer.
   The chains stay as they are.

2. The repair margin, and padding of ends that already meet it: the main cause outside the tile's inputs.
   Before repair, the median repaired scan hop met hold by 8.5 ps (tile) and 9.1 ps (engine): these hops were padded to reach the 10 ps margin, not to meet hold.
   The flow's own final hold figure at FF was 9.79 ps at the tile and 8.51 ps at the engine, against sign-off's 9.62 and 8.48: the flow reads hold within 0.2 ps of sign-off, so most of the margin bought nothing.
   The engine's tile-output ends met hold by 16 to 30 ps before repair on the routed layout, yet carried 844 cells.
   Their cells came at global route, where the estimate read these paths about 10 ps worse (a tile clock pin 7 ps earlier, the register 3 ps later); that alone would have taken one cell for some of them.
   The router's hold repair, unless given its option for repairing only the ends that miss (``HOLD_REPAIR_OPTIONS`` in ``tools/tools.mk``, described in ``tools/README.rst``), also pads ends that already meet the margin.
   Trials of the global-route repair on a copy of release 1.0's engine tree database (``scripts/hold_repair_probe.tcl``, below) show it: at a margin of 10 ps it added 1,683 cells where the ends that missed took 385, and at 3 ps 1,617 where they took 68.

3. The tile's minimum input delay of -20 ps: the main cause in the tile.
   Before repair the tile's input ends missed hold by 20 to 35 ps at FF, which took about four BUFx2 each, 992 cells in all.
   Flat timing of the engine read the worst tile-to-tile hold at +54.2 ps, with four such cells (43 ps) on that path, and the 16 tile clock pins lie within 11.8 ps at FF.
   The budget's derivation counted 20 ps of clock-pin difference and 20 ps of derate against 20 of the 36 ps that a sender's register and output buffer give; the measured spread allows 0 ps, which is also the most that the sign-off port limit (``input_ns`` in ``signoff/gemm_tile.toml``) accepts.

4. The cells that repair may use.
   The dont-use list bars every cell of fractional drive (``*xp*``), the kit's hold delay cells with them, so the repair built each delay from BUFx2 and BUFx4, about 10 and 13 ps each at FF.
   At FF into 0.7 fF, with 8 ps input slew, HB1xp67 to HB4xp67 give 11.9, 17.6, 24.0 and 31.1 ps for 0.058 to 0.102 um2, where BUFx2 gives 10.7 ps for 0.073 um2 (OpenSTA on the kit's LVT views).

Trials of the global-route repair
---------------------------------

Each trial copied release 1.0's ``4_cts.odb`` and ``4_cts.sdc`` into a folder of its own, ran the flow's global-route stage on them with ``SKIP_INCREMENTAL_REPAIR=1`` and ``POST_GLOBAL_ROUTE_TCL=scripts/hold_repair_probe.tcl``, 3 threads, and repaired hold alone on the global routes' parasitics (1,594 repair cells already in the database from the tree stage); "missed ends only" means ``PROBE_ARGS`` held ``HOLD_REPAIR_OPTIONS``.

.. code-block:: text

   margin  cells free         missed ends only    ends missing  cells added
   10 ps   as the flow sets   no                           503        1,683
   10 ps   as the flow sets   yes                          503          385
    3 ps   as the flow sets   no                            72        1,617
    3 ps   as the flow sets   yes                           72           68
    3 ps   HB cells free      yes                           72           49

Fixes for the next layout
-------------------------

All went into one run at each level (commit named in the release record):

- every hold repair (after the tree, at global route, in the ECO stage) pads only the ends that miss its margin, and may use HB1xp67 to HB4xp67, which are barred again for every other step (``flow/common/hold_repair.tcl``);
- ``HOLD_SLACK_MARGIN`` 5 ps in the tile (flow within 0.2 ps of sign-off, flat reading 1.1 ps worse inside a tile) and 3 ps in the engine (flow within 0.1 ps, views within 0.8 ps of routed timing), and the tile's ECO hold margin 3 ps;
- the tile's minimum input delay 0 ps, with its derivation in ``constraints/gemm_tile.sdc`` and the specification.
