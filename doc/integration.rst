Integration notes
=================

``gemm_engine`` is a hard macro of 286.848 x 334.800 um on ASAP7, made to abut in rows.
Every west pin sits at the offset and on the layer of its east partner, so the engines of a row join with no wires between them, and every activation beat that enters an engine on the west side leaves it on the east side, three cycles later when no other beat waits in the engine.
The ports, registers and their behaviour are specified in ``doc/interface.rst``, and these notes add what the chip needs to place, clock, power and time the macro.
Every figure names the run record in ``runs/`` or the make target that produced it.

Hand-off views
--------------

``make handoff`` builds release 1.5's views into ``build/gemm_engine/views`` from the routed engine, and release 1.6's into ``build/eco/views`` from the same engine after its metal-only ECO (Release 1.6, below).
Release 1.5 comes, as releases 1.3 and 1.4 did, in two speed grades of one layout, 800 MHz (the product of record) and 900 MHz, which differ only in the functional ``core_clk`` period (``doc/interface.rst``, Clocks, speed grades and port timing).
So there is one GDS, one LEF, one netlist, one SPEF and one set of Liberty views for both grades, and an SDC for each mode and grade.
Release 1.5's LEF and pin order equal release 1.2's apart from their version line (``make handoff-check`` against ``views/release_1.2``), so the floorplan, pins and power connections of the chip need no change.
Its netlist, SPEF, GDS and Liberty views differ, and replace release 1.4's.

What changed for the chip in release 1.6: it is release 1.5's engine with one functional change made in metal and vias only (``eco/release_1.6/README.rst``, ``runs/2026-12-23_release_1.6.rst``).
``STATUS`` bit 17 is ``START_REFUSED`` and ``ID`` reads 0x45524703 (``doc/interface.rst``, Refused starts); in release 1.5 bit 17 reads 0 and ``ID`` reads 0x45524702.

* Masks: only the layers from M1 to M6 and their vias V1 to V5 may differ from release 1.5's, and only on the 18 nets that the ECO routed. Every base layer, every cell and M7, V7, M8, V8 and M9 are release 1.5's (sign-off's ``frozen`` check), and the tile is release 1.5's.
* Spares used: eight cells of the cluster beside the AHB slave, ``spare_ahbregs_sdfhx1_0`` (the flag), ``spare_ahbregs_nand2x1_0`` and ``_3``, ``spare_ahbregs_nor2x1_1``, ``_2`` and ``_3``, and ``spare_ahbregs_oai22x1_0`` and ``_1``. The manifest lists them, and ``build/gemm_engine/results/asap7/gemm_engine/eco/spares_used.txt`` holds the same list. Every other spare stays unused, with its inputs tied.
* Scan: the flag's flop, ``spare_ahbregs_sdfhx1_0``, is on no chain, with SI and SE still on its cluster's tie net, so the nine chains keep release 1.5's lengths, order and polarities, and release 1.5's patterns still shift. The flag is neither controllable nor observable through scan, and the captured values of ``hrdata_q[0]`` and ``hrdata_q[17]`` now depend on it and on the new decode, so capture patterns must be made again from release 1.6's netlist.
* Views: the LEF and pin order equal release 1.2's apart from the version line, as release 1.5's do. The netlist, SPEF, GDS and Liberty views are new, and the manifest says 1.6, names both grades and the base digest that the ECO's start was checked against (``views/release_1.5/gemm_engine.base``).

What changed for the chip in release 1.5 (``runs/2026-12-22_release_1.5.rst``): both levels carry spare cells for metal-only fixes (Spare cells, below), on release 1.4's RTL, synthesis, outline, pins, grid and constraints.
So the netlist, GDS and SPEF are new and hold 6,638 spare cells; the scan chains are stitched before the spares exist and no spare is on a chain; the Liberty views keep their pins and arcs, with new figures.
The manifest also names the committed digests of both levels' base layers (``views/release_1.5``), which a metal-only fix must start from.

Release 1.4's figures follow for comparison.
The extreme values over all table entries of the views, in ps, release 1.3's (rebuilt at commit 0df6f21) against release 1.4's (``scripts/liberty_figures.py``; each is the largest or smallest entry over every slew and load of every pin, so it bounds, and does not describe, a typical arc):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc kind, view
     - Release 1.3
     - Release 1.4
     - Pin, release 1.4
   * - setup, most, SS
     - 1,263.2 (``scan_en``)
     - 1,055.3
     - ``scan_en``
   * - setup, least, SS
     - -242.7 (``scan_in[0]``)
     - -261.9
     - ``op_rsp_data[47]``
   * - hold, most, SS
     - 330.7 (``scan_in[0]``)
     - 344.5
     - ``asg_valid``
   * - clock to output, most, SS
     - 1,038.5 (``west_act_ready``)
     - 1,010.8
     - ``east_act_data[87]``
   * - setup, most, FF
     - 714.7 (``scan_en``)
     - 608.1
     - ``scan_en``
   * - hold, most, FF
     - 203.7 (``scan_in[0]``)
     - 205.3
     - ``op_rsp_data[44]``
   * - clock to output, least, FF
     - 3.4 (``south_psum_data[266]``)
     - 3.4
     - ``op_req_valid``

The boundary timing that the chip sees in these views still meets the same port budgets (``check-models`` holds every boundary path of the views within 1 ps of routed timing, and sign-off times the budgets), and the abutment margins are in Clocks, below.
The timing corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The kit has one set of RC rules, so one SPEF serves every corner.

.. list-table::
   :header-rows: 1
   :widths: 20 10 36 34

   * - View
     - Corners
     - How it is written
     - What was checked on it
   * - ``gemm_engine.gds``
     - none
     - the routed layout merged with the layouts of the 16 tiles and the two SRAMs
     - sign-off's ``drc`` check, and its ``lvs`` check, which traces the GDS's metal to the cells' pins because the kit has no LVS deck (``runs/2026-12-21_engine_signoff.rst``)
   * - ``gemm_engine.lef``
     - none
     - the abstract of the routed database, with the signal pins, the VDD and VSS straps, and obstructions over every layer from M1 to M9
     - the offsets and layers of all 131 east and west pin pairs, by ``scripts/check_engine_pins.py`` on the routed DEF that the LEF is written from (``make engine-check``, part of ``make signoff``)
   * - ``gemm_engine_slow.lib``, ``gemm_engine_typical.lib``, ``gemm_engine_fast.lib``
     - SS, TT, FF
     - one session per view with only its corner loaded, from the SDC without ``set_driving_cell`` and with the clocks' source latency at 0, so every arc holds the engine's own delay only (``flow/gemm_engine/views.tcl``)
     - the model-against-routed check (``scripts/model_vs_routed.tcl``), which holds every boundary path within 10 ps of routed timing at each of the three corners (``make handoff-check``, targets ``check-models-engine-slow``, ``-typical`` and ``-fast``); figures in the release record
   * - ``gemm_engine.v``
     - none
     - the routed netlist, with the scan chains and the hold buffers
     - sign-off's ``equiv`` check, which proves it equal to the synthesized netlist with ``scan_en`` at 0, and its ``gatesim`` check, which runs the twelve bench runs on it (``runs/2026-12-21_engine_signoff.rst``), and a shift of 64 bits through every chain (``check-scan-engine``)
   * - ``gemm_engine.spef``
     - all
     - extraction of the routed layout
     - sign-off's ``parasitics`` check, which found every loaded net annotated at SS, TT and FF (``runs/2026-12-21_engine_signoff.rst``), and the flat timing and latency checks, which stop when a net of the SPEF does not fit the netlist
   * - ``gemm_engine_func_800.sdc``, ``gemm_engine_shift_800.sdc``, ``gemm_engine_func_900.sdc``, ``gemm_engine_shift_900.sdc``
     - func, shift, at each grade
     - written from the routed database with the SPEF read, one session for each mode and grade with that grade's ``CORE_PERIOD_FUNC``, with ``scan_en`` held by case analysis as sign-off's modes hold it (0 in func, 1 in shift) and without the layout flow's ``scan_en`` multicycle paths; unlike the timing views they keep ``set_driving_cell``, and the port budgets are written against fixed reference pins
     - sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks on ``constraints/gemm_engine.sdc`` in both modes of both grades (``gemm_engine``, ``gemm_engine_900``); no committed check compares the written files with sign-off's reading of the source SDC
   * - ``gemm_engine.pins``
     - none
     - the pin order, with each signal pin's direction, edge, layer, offset and width; the offset is the middle of the pin along its edge from the die's lower-left corner, and the width its extent along that edge (power pins are in the LEF only)
     - the abutment check above, which also compares every pin of this table and of the LEF with the routed DEF
   * - ``gemm_engine.manifest``
     - none
     - version 1.5, the commit the views were built from, the two grades with their ``core_clk`` periods (``grade 800 1.25``, ``grade 900 1.111``), the release whose LEF and pin order these equal (``compared 1.2``), the SHA-256 of each level's committed base digest, and each view's size and SHA-256; every text view also begins with the version and commit, marked ``-dirty`` when the tree had uncommitted changes
     - ``make handoff-check`` recomputes every checksum, reads the grades, checks the base digests' checksums, and compares both levels' final databases with those digests

The timing views must not be written with the SDC's driving cell.
A driver on the clock port adds about 25 ps to every arc and shows the top's hold 23 ps too kindly (``doc/design_review.rst``, R4).
Inputs that are bounded by ``set_max_delay -ignore_clock_latency`` (``core_rst_n``, and ``scan_en`` into the fabric flops) carry the bounded path's own delay in their setup tables, because the Liberty model would otherwise grant them the clock's latency inside the engine (``runs/2026-12-21_engine_scan_nets_and_views.rst``).

Pins
----

Signal pins are 0.096 um deep.
Pins on M4 and M5 are 0.024 um wide and pins on M6 are 0.032 um wide, and every pin is on its layer's routing track.
Offsets are along the edge, from the south-west corner, and are read from ``build/gemm_engine/views/gemm_engine.pins``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 6 20 32

   * - Ports
     - Edge
     - Layer
     - Pins
     - Offset (um)
     - Placement
   * - ``west_act_*``
     - west
     - M4, M6
     - 131
     - 143.248 to 151.440
     - the middle horizontal channel, layers alternating
   * - ``east_act_*``
     - east
     - M4, M6
     - 131
     - 143.248 to 151.440
     - each at the offset and layer of its west partner
   * - ``south_psum_data``
     - south
     - M5
     - 640
     - 10.524 to 279.372
     - each bit straight under its tile's ``psum_out`` pin
   * - ``south_psum_valid``, ``south_psum_last``
     - south
     - M5
     - 2
     - 144.828, 144.924
     - the middle vertical channel
   * - every other signal port
     - north
     - M5
     - 314
     - 27.852 to 271.788
     - see below
   * - VDD, VSS
     - top
     - M9, M8
     -
     -
     - see Power

The abutment pairs are ``west_act_valid`` with ``east_act_valid``, ``west_act_last`` with ``east_act_last``, ``west_act_data[i]`` with ``east_act_data[i]``, and ``west_act_ready`` with ``east_act_ready``, 131 pairs in all.
``west_act_valid`` and the even data bits 0 to 126 are on M6, and ``west_act_ready``, ``west_act_last`` and the odd data bits are on M4.
Both readies come from registers, so no combinational path runs along a row.

The north edge carries every other interface, grouped over the logic that serves it, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Ports
     - Offset (um)
     - Over
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``
     - 27.852 to 28.140
     - tile column 0
   * - ``asg_valid``, ``asg_data``, ``asg_ready``
     - 39.228 to 42.396
     - the intake, between the two SRAMs
   * - ``scan_in[2]`` to ``scan_out[3]``
     - 99.276 to 99.564
     - tile column 1
   * - ``core_rst_n``, ``op_req_valid``, ``op_req_addr``, ``op_req_ready``, ``op_rsp_valid``
     - 138.924 to 143.052
     - the operand port flops
   * - ``core_clk``
     - 143.436
     - the centre of the edge
   * - ``op_rsp_data``, ``scan_en``
     - 143.820 to 156.108
     - the operand port flops
   * - ``scan_in[4]`` to ``scan_out[5]``
     - 170.700 to 170.988
     - tile column 2
   * - ``scan_in[6]`` to ``scan_out[7]``
     - 242.124 to 242.412
     - tile column 3
   * - ``fabric_rst_n``, the AHB inputs, ``fabric_clk``, the AHB outputs, ``scan_in[8]``, ``scan_out[8]``
     - 263.244 to 271.788
     - the AHB slave in the north-east corner

``ahb_htrans[0]`` and ``asg_data[30:22]`` have no load in the netlist, because the slave needs only ``HTRANS[1]`` and those assignment bits are reserved.

Clocks
------

Both clocks are propagated inside the engine, and the views count their arcs from the clock pins.
The figures below are from the flat latency check (``scripts/clock_latency.tcl``), which reads the routed engine and its 16 routed tiles as one netlist with their SPEF and takes each register's arrival midway between its early and late arrival.
They come from release 1.4's run (``runs/2026-12-22_release_1.4.rst``, target ``check-clock-latency`` of ``make handoff-check``), with release 1.3's in brackets, and the ``core_clk`` counts include the clock pins of the two SRAMs.
The clock tree is the same for both grades, so the figures are too.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 20 20 10

   * - Clock
     - Pin
     - Registers
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
     - Skew SS
   * - ``core_clk``, every register
     - north, M5
     - 34,756
     - 348.7 / 367.3 / 377.6 (332.2 / 363.1 / 372.9)
     - 200.6 / 218.0 / 229.6 (193.4 / 216.2 / 224.9)
     - 28.8 ps (40.7)
   * - ``core_clk``, the engine's own registers
     -
     - 5,700
     - 348.7 / 357.1 / 367.9 (332.2 / 348.9 / 356.8)
     - 200.6 / 212.3 / 227.7 (193.4 / 208.1 / 216.7)
     - 19.2 ps (24.6)
   * - ``fabric_clk``
     - north, M5
     - 221
     - 98.8 / 100.6 / 101.5 (76.5 / 80.1 / 82.3)
     - 55.8 / 57.1 / 58.9 (40.7 / 44.6 / 47.0)
     - 2.7 ps (5.7)

The skew at FF is 29.0 ps for ``core_clk`` and 3.1 ps for ``fabric_clk`` (31.5 and 6.3 ps in release 1.3).
The 16 tile clock pins lie within 9.0 ps of each other at SS and 15.0 ps at FF (4.3 and 9.2 ps in release 1.3), within the 20 ps about the mean that the tile's minimum input delay of 0 ps allows for (``constraints/gemm_tile.sdc``).
No useful skew is taken between tiles at either grade (``doc/design_review.rst``, F4).
The limits are 595 ps of insertion delay at SS and 100 ps of skew, measured flat from the pin to every register.

The chip balances ``core_clk`` at the engines' ``core_clk`` pins, which sit at the centre of each north edge.
Inside, one balanced tree reaches the 16 tile clock pins on one level, and leaf trees serve the strips, the SRAMs and the channel registers.
Because abutted engines exchange the west and east streams register to register, any skew that the chip leaves between two neighbours' ``core_clk`` pins comes straight off the margins of those paths, and the chip must time each abutted pair with the views.

The project times one abutted pair from the hand-off views (``scripts/abutment_timing.tcl``, target ``check-abutment`` of ``make handoff-check``, once for each grade at SS and FF): engine b east of engine a, a's 130 east-stream outputs into b's west inputs and b's ``west_act_ready`` into a's ``east_act_ready``, with no wire between the abutted pins, an ideal clock edge at both ``core_clk`` pins, and the SDC's uncertainty (38 ps setup, 8 ps hold) and derates.
The worst slacks, in ps, from the views of release 1.4's layout (release run), with release 1.3's (``runs/2026-12-22_abutment_timing.rst``) in brackets:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14

   * - Grade, corner
     - a to b setup
     - a to b hold
     - b to a setup
     - b to a hold
   * - 800 MHz, SS
     - +368.1 (+379.2)
     - +301.9 (+295.9)
     - +425.3 (+343.3)
     - +299.0 (+320.7)
   * - 800 MHz, FF
     - +766.9 (+770.2)
     - +157.1 (+148.3)
     - +772.4 (+733.8)
     - +178.8 (+183.5)
   * - 900 MHz, SS
     - +229.1 (+240.2)
     - +301.9 (+295.9)
     - +286.3 (+204.3)
     - +299.0 (+320.7)
   * - 900 MHz, FF
     - +627.9 (+631.2)
     - +157.1 (+148.3)
     - +633.4 (+594.8)
     - +178.8 (+183.5)

A neighbour's clock arriving late eats the hold margin of the paths into it and the setup margin of the paths out of it, and early the reverse.
So the pair closes with the eastern engine's ``core_clk`` up to 157.1 ps later than its western neighbour's (hold into b at FF binds, in both grades) or up to 178.8 ps earlier (hold into a at FF), less whatever skew the chip's own wiring between the pins adds.
The check models no wire between the pins, and does not replace the chip's timing of its rows with its own clock arrivals.

``fabric_clk`` has a small tree of its own in the north-east corner, fed from its pin at 268.332 um.
It reaches the 215 flops of the AHB slave and the fabric end of the crossing bridge, and the six flops of the two synchronizers into the fabric domain.
The two clocks are asynchronous and meet only in the crossings listed under Timing exceptions.

Port budgets
------------

Each budget is the time that the chip may use outside the engine, the same in ns in both grades, so the engine's share is 139 ps shorter at 900 MHz.
It counts from the mean clock arrival at the engine's own registers, as the SDC's ``at_mean_arrival`` sets it (the register nearest that mean is the reference pin).
That mean is 357.1 ps at SS and 212.3 ps at FF for ``core_clk``, and 100.6 ps and 57.1 ps for ``fabric_clk`` (``check-clock-latency``, release 1.4's run; 348.9, 208.1, 80.1 and 44.6 ps in release 1.3).
Sign-off, which times the tiles by their views, read 358.9 ps for ``core_clk`` at SS on the same layout.
For example, at SS a ``west_act_data`` bit must be settled at its pin 357.1 + 500 = 857.1 ps after the ``core_clk`` edge reaches the engine's pin, and must not change before 357.1 ps after it, in either grade.
An output with a budget of 500 ps leaves the engine by 357.1 + 1250 - 500 = 1,107.1 ps after the edge at the pin in the 800 MHz grade, and by 357.1 + 1111 - 500 = 968.1 ps in the 900 MHz grade, less the 38 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 12 12

   * - Interface
     - Ports
     - Clock
     - Outside
     - Engine's share, 800 MHz / 900 MHz
   * - west stream
     - ``west_act_valid``, ``west_act_last``, ``west_act_data`` in, ``west_act_ready`` out
     - ``core_clk``
     - 500 ps
     - 750 / 611 ps
   * - east stream
     - ``east_act_valid``, ``east_act_last``, ``east_act_data`` out, ``east_act_ready`` in
     - ``core_clk``
     - 500 ps
     - 750 / 611 ps
   * - south sums
     - ``south_psum_valid``, ``south_psum_last``, ``south_psum_data`` out
     - ``core_clk``
     - 560 ps
     - 690 / 551 ps
   * - assignment stream
     - ``asg_valid``, ``asg_data`` in, ``asg_ready`` out
     - ``core_clk``
     - 625 ps
     - 625 / 486 ps
   * - operand port
     - ``op_req_valid``, ``op_req_addr`` out, ``op_req_ready``, ``op_rsp_valid``, ``op_rsp_data`` in
     - ``core_clk``
     - 815 ps
     - 435 / 296 ps
   * - AHB slave
     - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 1,000 ps
     - 1,000 ps
   * - core scan chains
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``
     - ``core_clk``
     - 40%, 500 / 444 ps
     - 60%
   * - fabric scan chain
     - ``scan_in[8]``, ``scan_out[8]``
     - ``fabric_clk``
     - 40%, 800 ps
     - 60%

Every minimum input and output delay is 0, so an input may change from the mean arrival on and an output holds until then.
In the shift mode every port has 40% of the 10 ns period (4,000 ps).
``core_rst_n`` has no budget and is bounded instead (see Timing exceptions).
The budgets assume a ``BUFx4_ASAP7_75t_L`` driving every input and 4 fF on every port, which the views leave out.

Timing at hand-off
------------------

The engine closes at both grades, at both corners, in both modes, with the SRAM paths as estimates.
The sign-off figures time the tiles by their views, and the flat figures time the engine and its 16 routed tiles as one netlist with their SPEF (``check-flat-timing``, once for each grade), all from release 1.4's run (``runs/2026-12-22_release_1.4.rst``).
Only setup in ``func`` depends on the grade; hold, and the ``shift`` figures but for the crossing bounds, are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst slack (ps)
     - 800 MHz, func, SS
     - 900 MHz, func, SS
     - both, func, FF
   * - sign-off, engine setup
     - +183.5
     - +44.5
     - +285.0 / +146.0
   * - sign-off, engine output setup
     - +236.0
     - +97.0
     - +312.3 / +173.3
   * - sign-off, engine hold
     - +7.5
     - +7.5
     - +0.8
   * - sign-off, tile setup / hold
     - +170.6 / +14.6
     - +31.6 / +14.6
     - setup +617.5 / +478.5, hold +3.8
   * - flat, ``core_clk`` setup / hold
     - +164.7 / +10.4
     - +25.7 / +10.4
     - +276.7 / +137.7, hold +1.6
   * - flat, ``fabric_clk`` setup / hold
     - +396.3 / +27.6
     - +396.3 / +27.6
     - +652.7, hold +7.3
   * - flat, tile to tile hold
     -
     -
     - +24.7 (``shift``: +59.0)

Where the FF column gives two setup figures, they are the 800 MHz and the 900 MHz grade's.
The worst setup path at 900 MHz flat is inside a tile, from ``align_small`` to ``sum_out`` of a PE, +25.7 ps (+31.6 ps in the tile's own sign-off), where the tile's leakage recovery leaves its largest cones at a 25 ps margin; the engine's own worst in sign-off is the operand port's input ``op_rsp_data[81]`` into its response register, +44.5 ps.
In ``shift`` the worst setup of each grade is set by the crossing bounds, which are one functional ``core_clk`` period of the grade: +1,020.3 ps at 800 MHz and +881.3 ps at 900 MHz flat, from the crossing bridge's held order into the core's configuration register.
Hold at FF keeps little in hand by design: the layout flow repairs to 5 ps in the tile and 3 ps in the engine before routing, and the engine's worst, +0.8 ps in sign-off, is a scan hop from ``u_operand_port.rsp_data_q[125]`` into a weight distributor register; flat timing reads +1.6 ps.
Release 1.3's figures were: sign-off engine setup +172.0 / +33.0 ps and hold +0.2 ps, tile setup +232.0 / +93.0 ps and hold +2.2 ps, flat ``core_clk`` setup +151.6 / +12.6 ps and hold +1.7 ps (``runs/2026-12-22_release_1.3.rst``).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Asserted and released
     - Minimum length
   * - ``core_rst_n``
     - asserted asynchronously, released through a two-flop synchronizer on ``core_clk``
     - 64 ``core_clk`` cycles, 8 ``fabric_clk`` cycles, and the operand memory's longest latency plus 20 cycles
   * - ``fabric_rst_n``
     - asserted and released synchronously to ``fabric_clk``, like HRESETn
     - one ``fabric_clk`` edge

Each reset can be used alone.
A core reset drops ``asg_ready``, ``west_act_ready``, ``op_req_valid``, ``east_act_valid`` and ``south_psum_valid`` to 0 at once, abandons any job and loses the list, while the configuration registers keep their values.
``STATUS.CORE_RESET`` reads 1 in the fabric domain while it lasts, and a start is answered with ERROR.
The third length rule makes sure that no operand return of a request issued before the reset arrives after it, since ``op_rsp`` has no tag.
A fabric reset clears the configuration registers and ``STATUS`` only, and a running job goes on with the configuration it took.
``fabric_rst_n`` is timed as an AHB input with the 1,000 ps budget and has no synchronizer.

A core reset must cover every engine of a row together with the source of the row's west stream.
Every one of them must be in reset before any is released.
An engine reset alone would take the rest of an old block from its western neighbour after the reset, and every block of its next walk would then use the wrong operand.
The two-engine test shows exactly that in its ``b_alone`` run (``make chain``), and shows a clean walk after a reset of the whole row in ``row_reset``.

Every engine of a row must walk at the same time, over lists of the same number of blocks, because each passes the whole west stream east.
A walk whose east neighbour takes no beats waits until it does, or until a core reset of the row.

Scan
----

Scan is mux-D.
In the shift mode both clocks run at 100 MHz, ``scan_en`` is 1, and both resets are held released.
``scan_en`` also drives the test enable of every clock gate, so every register shifts.
It must be 0 in functional use, because it opens the weight banks' clock gates.
``scan_en`` is timed against ``core_clk`` only, and it may change only between shift and capture with the clocks at the shift rate.

.. list-table::
   :header-rows: 1
   :widths: 6 26 12 10 34 12

   * - Chain
     - Pins
     - Clock
     - Registers
     - Route
     - At scan_out
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 4,343
     - chain 0 of tiles (0, 0) to (3, 0), then 711 of the engine's own flops
     - inverted
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``core_clk``
     - 4,344
     - chain 1 of tiles (0, 0) to (3, 0), then 712 of the engine's own flops
     - true
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``core_clk``
     - 4,343
     - chain 0 of tiles (0, 1) to (3, 1), then 711 of the engine's own flops
     - inverted
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``core_clk``
     - 4,344
     - chain 1 of tiles (0, 1) to (3, 1), then 712 of the engine's own flops
     - true
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``core_clk``
     - 4,343
     - chain 0 of tiles (0, 2) to (3, 2), then 711 of the engine's own flops
     - inverted
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``core_clk``
     - 4,344
     - chain 1 of tiles (0, 2) to (3, 2), then 712 of the engine's own flops
     - true
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``core_clk``
     - 4,343
     - chain 0 of tiles (0, 3) to (3, 3), then 711 of the engine's own flops
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``core_clk``
     - 4,344
     - chain 1 of tiles (0, 3) to (3, 3), then 712 of the engine's own flops
     - true
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``fabric_clk``
     - 215
     - the fabric flops
     - inverted

Each tile chain holds 908 flops.
The engine's own ``core_clk`` flops are cut into eight slices from west to east, and slice k closes chain k between the last tile and ``scan_out[k]`` (``flow/gemm_engine/scan_chains.tcl``).
Release 1.4's tile netlist is new, so its two chains are stitched anew by location: each still holds 908 flops and arrives at the tile's ``scan_out`` true, as in release 1.3, but 44 flops changed chains and nearly every flop has a new place in its chain, so the engine's chains keep the lengths and polarities in the table and not their order.
Scan patterns of release 1.3 do not fit release 1.4; patterns must be made again from the release 1.4 netlist (``build/gemm_tile/results/asap7/gemm_tile/base/scan_chain_0.txt`` and ``_1.txt`` list each tile chain in order).
Release 1.3 built release 1.2's four new registers from the RTL, so the chains were stitched anew by location and differ from release 1.2's, whose ECO had put each new register beside the one it is loaded like: in release 1.2, chains 0 to 8 held 4,343, 4,343, 4,343, 4,344, 4,343, 4,343, 4,344, 4,345 and 215 registers, and chains 3 and 6 alone arrived at ``scan_out`` true.
Scan patterns of release 1.2 (or 1.1) do not fit release 1.3 or 1.4.
Release 1.5's tile chains equal release 1.4's, but the engine's own slices were stitched anew on a new engine netlist, so patterns must be made again from the release 1.5 netlist. No spare flop is on a chain (Spare cells).
The chains are the same in both grades.
No chain passes through a reset synchronizer or the two-flop synchronizers, so six ``core_clk`` and six ``fabric_clk`` flops are off the chains.
The lengths and polarities were traced from the routed netlist, and 64 bits were shifted through every chain in simulation with both resets held high (``check-scan-engine``, part of ``make own-checks``).

Spare cells
-----------

From release 1.5 both levels carry spare cells, so that a late functional fix can be made in metal and vias only, with no new base masks.
A cluster is a fixed set of LVT kit cells placed together, and every spare is named ``spare_<cluster>_<kind>_<n>`` (for example ``spare_ahbregs_nand2x1_3`` or ``spare_r1c4s_sdfhx1_0``), so a query on ``spare_*`` finds them all.

.. list-table::
   :header-rows: 1
   :widths: 12 52 14 22

   * - Level
     - A cluster holds
     - Area, um2
     - Clusters
   * - tile
     - 1 SDFHx1, 2 NAND2x1, 2 NOR2x1, 1 AOI22x1, 1 OAI22x1, 1 XOR2x1, 2 INVx1, 1 HB1xp67, TIEHIx1, TIELOx1
     - 1.414
     - 28 in each tile (448 in the engine)
   * - engine
     - 2 SDFHx1, 4 NAND2x1, 4 NOR2x1, 2 AOI22x1, 2 OAI22x1, 1 XOR2x1, 3 INVx1, 1 BUFx4, 1 HB1xp67, TIEHIx1, TIELOx1
     - 2.566
     - 37 in the engine's own logic

In the tile, two clusters sit at the centroids of each PE's north and south halves as placed (``r<row>c<column>n`` and ``s``), and eight more (``x01`` to ``x08``) where registers were still over 12.5 um from a cluster, so every register has a spare cluster within 12.8 um.
In the engine, a cluster sits at the placed centroid of each unit of its own logic (``asgintake``, ``csrbuilder``, ``blockwalker``, ``operandport``, ``weightdistributor``, ``ahbregs``, ``cdcbridge``, ``jobctrl``, ``actingress``, ``actskew``, ``psumegress`` and ``eastfifo``, the east FIFO of ``act_ingress``), and 25 more (``x01`` to ``x25``) lie along the strips and channels, so every register of the engine's own logic has one within 42.4 um.
The 11 clusters within 50 um of the AHB slave, the CDC bridge, the operand port and job control hold 33 INV, 44 NAND2, 44 NOR2, 22 AOI22, 11 XOR2 and 22 flops, which is release 1.2's change (22 INV, 23 NAND2, 17 NOR2, 3 AOI22, 1 XOR2 and 4 flops once decomposed into these kinds) with half again as margin.
``make check-spares`` prints these figures for a routed build, ``spare_clusters``, a string property of each level's database, names the clusters, and ``views/release_1.5/gemm_tile.spares`` and ``gemm_engine.spares`` give each cluster's centre and its flops' clocks.

Every input of a combinational spare, and D, SI and SE of each spare flop, is tied to its cluster's TIELO (net ``spare_<cluster>_tielo``), and every output is left open.
The TIEHI's output is open too, for a fix that needs a constant 1.
Each spare flop's clock pin is on the clock tree, so the tree was balanced with it as a sink and a fix that uses it changes no clock wiring: every tile flop and most engine flops are on ``core_clk``, and the clusters ``ahbregs`` and ``cdcbridge`` hold one ``fabric_clk`` flop (``_sdfhx1_0``) and one ``core_clk`` flop (``_sdfhx1_1``).
The HB1xp67 in each cluster is a hold delay cell for a new path, since a metal-only fix cannot add one.
The spares are in the netlist, the SPEF and the GDS, and add 1,179 cells and 634.5 um2 to the engine (the tiles' included).

A fix in metal works on the released database, never on a rebuild: ``views/release_1.5/gemm_tile.base`` and ``gemm_engine.base`` record every instance's master, place and orientation (fill and taps included), and ``make handoff-check`` compares a build with them.
The fix then clears dont_touch on the spares that it uses and on their tie nets (the router refuses to rewire them otherwise), disconnects their inputs from the tie net, connects them to the functional nets, removes the wires of every net it touched, and routes those again incrementally, with no cell placed, moved or removed.
A spare flop used as a functional register keeps its tied SI and SE, stays off the scan chains, and must be listed in ``flow/gemm_tile/spares_used.txt`` or ``flow/gemm_engine/spares_used.txt``; the scan, placement and inventory checks fail any other flop off a chain.
Sign-off's ``[frozen]`` check with ``base_layers`` kept, against the release 1.5 database as its start, then shows that only metal and vias changed.

The chip's flow must keep unloaded cells: a netlist sweep that removes cells with open outputs, a buffer removal or a tie-cell merge on this macro's netlist would take out the spares, and an LVS that compares the GDS with a swept netlist would then fail.

Power
-----

The engine's supply pins are its M9 straps, where the chip's bumps land.
VDD straps are 1.6 um wide at x = 6.032 + 10.8k um (k = 0 to 25) and VSS straps at x = 2.432 + 10.8k um (k = 0 to 26), over the full height, and a 0.4 um VDD strap runs at x = 285.716 um from y = 6.693 to 282.381 um.
The M8 straps run to the west and east edges, so they meet those of the neighbouring engines.
A tile's power pins are its horizontal M6 straps, 0.288 um wide at a 2.7 um pitch for each rail.

The chip's bump grid has a 16 um pad of each rail every 50 um.
Engines abut at 286.848 um and rows at 334.8 um, neither a multiple of 50 um, so the grid falls at every phase on some engine of a row.
The drop limit therefore binds on the worst phase of each rail's grid, with every pad over the die counted, a pad that straddles an edge feeding only the straps under its own part.
Pad centres below are from the engine's lower-left corner, for every integer i and j that puts a pad over the die, and each pad is modelled as five feed points along every M9 strap under it (``scripts/bump_sources.py``, ``signoff/gemm_engine.bumps.toml``).
The specification's Power section gives the figures of the other bump models that were run (``runs/2026-12-21_ir_activity_and_bumps.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - VDD
     - VSS
   * - Bump positions of the binding model
     - (38 + 50i, 38 + 50j) um, 282 feed points
     - (34.832 + 50i, -7 + 50j) um, 279 feed points
   * - Bump positions of a grid aligned to the engine's origin
     - (25 + 50i, 25 + 50j) um
     - (50i, 50j) um
   * - Power, one tile, TT, tile testbench's ``workload``
     - 6.48 mW at 800 MHz, 7.28 mW at 900 MHz; 25.9 uW of it leakage in both
     -
   * - Power, engine, TT, engine testbench's ``workload_row``
     - 123.3 mW at 800 MHz, 138.1 mW at 900 MHz, with each of the 16 tiles at its grade's tile power and 3.78 mW in each SRAM; the engine's own cells leak 0.30 mW in both
     -
   * - SRAM power assumed
     - 1.5 mW each on top of the 2.28 mW that the SRAM's typical Liberty gives on the workload
     -
   * - Static drop, engine grid, binding model (limit 2.5%)
     - 1.96% at 800 MHz, 2.20% (15.4 mV) at 900 MHz, at a cell in the west strip
     - 1.72% at 800 MHz, 1.85% (13.0 mV) at 900 MHz, at the descriptor SRAM
   * - Static drop, engine grid, aligned grid (study, tiles at 5.27 mW)
     - 1.35%
     - 0.97%
   * - Static drop, tile grid (limit 0.5%)
     - 0.31% at 800 MHz, 0.35% at 900 MHz
     - 0.30% at 800 MHz, 0.34% at 900 MHz

Power and drop figures are from release 1.4's run (``runs/2026-12-22_release_1.4.rst``), each grade's own sign-off; the aligned-grid row is from the bump study (``runs/2026-12-21_ir_activity_and_bumps.rst``).
Release 1.3 read 126.5 mW and 1.95% / 1.73% at 800 MHz, 141.6 mW and 2.19% / 1.86% at 900 MHz, with 33.4 uW of leakage in each tile.
The two limits share the chip's 3% static drop, so the engine and a tile together take 2.27% on VDD and 2.02% on VSS at 800 MHz, and 2.55% and 2.19% at 900 MHz.
The drop is static, at TT, with ideal supplies at the feed points, and with the sustained row walk as activity.
The grids of neighbouring engines, which join this one at its edges, are not in the model, and a chip whose bump grid is aligned to every engine's origin would see the lower figures of the aligned row.

The four-column derivative ``gemm_engine_c4`` (262.656 x 308.880 um) has a bump model of its own, ``signoff/gemm_engine_c4.bumps.toml``, because its engines step through the 50 um grid by other amounts (about 14.4 um in x and 8.9 um in y).
Its worst phases, found with sign-off's own drop check on its routed grid, are VDD pads at (37 + 50i, 47 + 50j) um and VSS pads at (34.832 + 50i, 17 + 50j) um, 256 and 240 feed points.
They give 1.71% on VDD at a clock buffer in the west strip and 1.77% on VSS at the descriptor SRAM, at 101.5 mW with each tile at 5.15 mW (``runs/2026-12-23_c4_bump_phases.rst``).

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Exception
     - Where it applies
     - Reason
   * - ``set_case_analysis`` 0 (func) or 1 (shift) on ``scan_en``
     - both modes of each level, in sign-off and in the mode SDC files
     - cuts the paths of the other mode
   * - ``set_multicycle_path 8 -setup`` and ``7 -hold`` from ``scan_en``
     - the layout flow only, where ``scan_en`` is left free so that the scan hops get hold repair
     - ``scan_en`` changes only with the clocks at the shift rate, eight ``core_clk`` periods
   * - ``set_max_delay`` of one functional ``core_clk`` period (1,250 ps at 800 MHz, 1,111 ps at 900 MHz) ``-ignore_clock_latency`` from ``core_rst_n``
     - every mode of the grade
     - the asynchronous assertion must reach both reset synchronizers and the output gating within one period
   * - ``set_false_path -hold`` from ``core_rst_n``
     - every mode
     - an asynchronous assertion has no hold check
   * - ``set_max_delay`` of one functional ``core_clk`` period (1,250 or 1,111 ps) ``-ignore_clock_latency`` from ``core_clk`` to ``fabric_clk`` and back
     - every mode of the grade
     - a start or snapshot word must settle before the toggle that announces it has passed its synchronizer
   * - ``set_false_path -hold`` from ``core_clk`` to ``fabric_clk`` and back
     - every mode
     - hold has no meaning between asynchronous clocks

Sign-off checks the crossings against these entries of ``signoff/gemm_engine.shared.toml``, which both grades' configurations include:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Scheme
     - Registers
     - Reason
   * - synchronizer
     - the start and snapshot request and acknowledge toggles of ``u_cdc_bridge``
     - each toggle crosses through a two-flop synchronizer
   * - reset
     - ``core_rst_n`` (func)
     - asynchronous core reset, released through the reset synchronizer
   * - reset
     - ``u_core_reset.stages[1]`` (func)
     - the core's synchronized reset, carried into the fabric through a two-flop synchronizer
   * - qualified
     - the held ``BUILD``, ``WALK``, ``ORDER`` and operand base, captured into the core's configuration
     - held in the fabric from the start write until the core acknowledges, and captured when the synchronized start toggle changes
   * - qualified
     - the core's held status word, captured into the fabric's snapshot
     - held in the core until the fabric has the acknowledge, and captured when the synchronized acknowledge toggle changes

The SRAM macros have only a typical timing view, which stands in at every corner.
Their own arcs therefore carry a 10% derate each way on top of the 5% OCV of every other cell and net, and the slack of every path through an SRAM is an estimate.
Their power is the 1.5 mW assumed above, so the power and drop figures rest on that estimate too.

Known limits
------------

These stand in releases 1.5 and 1.6 as in earlier releases, unless a release is named.

- Scan chains are stitched anew by location on each new netlist. Release 1.5's tile chains equal release 1.4's, flop for flop, because the tile's netlist and the stitch are unchanged and the spares come after it; the engine's synthesis took the tile's new Liberty views and gave a new netlist (16,763 cells against 16,218), so the engine's own slices keep their lengths (711 and 712 in chains 0 to 7, 215 in chain 8) and polarities but not their order, and release 1.4's scan patterns do not fit.
- Sign-off's ``rtl`` check on the tile left 187 of 5,644 compare points, all in the product exponent, to 20,000 random cycles (184 in release 1.4); the equivalence tool proved the synthesized and final tile netlists equal to the RTL (``make tile-equiv``).
- The SRAM macros have only a typical timing view (Timing exceptions, above).
- Three of the tile's control mutants survive its testbench; they set a row 0 valid bit during a reset, which changes only sums that the interface leaves undefined. Two datapath mutants in the alignment and leading-zero logic survive both testbenches, and five engine mutants survive (``runs/2026-12-21_tile_release_bench.rst``).
- Every tile counts with the power of the tile testbench's workload run, which plays tile (1, 0); the tiles were not simulated one by one in the engine's power run.
- The worst bump phase was found on a reduced model of the grid that is not kept, and then confirmed by sign-off. The neighbouring engines' grids are not in the drop model (``runs/2026-12-21_ir_activity_and_bumps.rst``). At 900 MHz the engine and its tile's share take 2.53% of the 3% static drop on VDD.
- Most hold-repair cells sit on the levels' inputs (212 of the tile's 265, 447 of the engine's 644 in release 1.5), where the port budgets let an input change at the mean clock arrival (``make hold-cells``).
- The post-route ECO stage added one delay cell to the engine (a hold miss of 0.85 ps at FF as routed) and two to the tile (hold at FF 2.1 ps as routed, under the stage's 3 ps) in release 1.5; its setup, slew, capacitance and fanout repair have not met a real violation (``runs/2026-12-21_post_route_eco.rst``).
- The flow's port buffering leaves ``east_act_ready`` without a buffer, and the engine flow adds and keeps one after the tree (``flow/common/port_buffers.tcl``).
- Two abutted engines are timed only from the hand-off views (``check-abutment``). In release 1.5 they close with up to 156.3 ps of clock skew between neighbours one way and 121.0 ps the other at FF (157.1 and 178.8 in release 1.4). No flat timing of two engines' netlists with their SPEF has been run.
- The pin-offset check reads the routed DEF and compares the LEF and the pin order with it. The views' commit stamp is that of the build that last changed their inputs.
- The release 1.2 comparison rests on its pin order and a digest of its LEF kept in ``views/release_1.2``. From release 1.6, ``make handoff-check`` compares the tile's LEF with release 1.5's by a committed SHA-256 of the whole file (``views/release_1.5/gemm_tile.lef.sha256``); release 1.5 compared it with release 1.4's by hand.
- The leakage recovery leaves many paths of the tile's four large cones at its 25 ps margin, so a small slow-down of the library or the extraction would show on many endpoints at once.
- A stray return between the ``CTRL`` write's address phase and the third ``core_clk`` edge after it completes may or may not show in ``ERR_RETURN`` (``doc/design_review.rst``, E3); the testbench sends none there.
- The design is much smaller than the first estimate of 465,000 cells, because the PE came out at about half the estimated size (``doc/spec.rst``, Levels). Nothing was added to reach the estimate.
- The four weight slices reach their tile rows through the middle vertical channel instead of over the tiles on M7, as the plan had it; timing closes with margin.
- The area figures by endpoint group (``scripts/area_by_class.py``) split a cell that feeds several groups equally between them.
- Release 1.6's flag register (``spare_ahbregs_sdfhx1_0``) is on no scan chain, so scan can neither set nor read it, and the ECO's eight cells are not covered by release 1.5's capture patterns.
- Release 1.6's ECO holds the other nets' wiring as special wiring in its own session on the database, not in a scratch session from the DEF; the final DEF differs from release 1.5's in the 18 opened nets alone (``runs/2026-12-23_eco_trials.rst``).
