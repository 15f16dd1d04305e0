Erythrite-GEMM specification
============================

Erythrite-GEMM is the block-sparse expert GEMM engine of a training accelerator.
A dropless mixture-of-experts layer turns token-to-expert routing into a block-sparse matrix, and the engine builds the compressed-row description of that matrix from an assignment stream and multiplies only its nonzero blocks.
The chip arrays 1,024 engines in abutted rows, so every activation beat that enters an engine on the west side leaves it on the east side for the next engine.
This page is the plan of the engine: its structure, pipeline, floorplan, clocking and power, with the sizes and margins derived from the requirements.
The ports, registers and results are specified in ``doc/interface.rst``, the pipeline constants in ``doc/pipeline.rst``, and what the chip team needs in ``doc/integration.rst``.

Levels
------

The engine is hardened in two levels.

=================  ================================================  ==================  =======================  ==========================
Level              Contents                                          First estimate      Corrected plan           Metal
=================  ================================================  ==================  =======================  ==========================
``gemm_tile``      2 x 5 processing elements (PEs), hardened once    28,000              14,500 at synthesis,     M1 to M6
                                                                                         16,500 placed
``gemm_engine``    control, 16 tiles as macros, two 256 x 32 SRAMs   17,000 own,         28,000 own placed,       M1 to M9, signals to M7
                                                                     465,000 in all      292,000 in all placed
=================  ================================================  ==================  =======================  ==========================

``PE_COLS`` (C), the number of PE columns in a tile, is 5.
The array therefore has 8 rows and 20 columns, the south bus is 640 bits, a block's operand is 20 beats, and the peak rate is 160 MACs per cycle.
We planned C = 4, but the first synthesis of the tile counted 13,491 cells at C = 4, about half the planned 28,000, so we took C = 5, the largest allowed (``runs/2026-12-21_tile_trial_synthesis.rst``).
The first estimate took a PE at about 3,500 cells, and the PE came out at about 1,650.
The planned size is therefore corrected from the first synthesis at C = 5: 14,453 cells a tile at synthesis and about 16,500 placed, and about 292,000 placed cells in the whole engine, most of the engine's own growth after synthesis being hold and clock buffers.
Nothing was added to reach the first estimate of 465,000.

How a job runs
--------------

A job is started from the AHB-Lite configuration port and runs in up to four phases.

1. Intake. Each assignment word names a token block and an expert. The intake counts the blocks of each of the 64 experts and writes every kept word, in arrival order, to the transpose SRAM. Words arrive in nondecreasing token-block order, so the arrival order is already the column-ordered list.
2. Prefix scan. An exclusive scan of the 64 counts gives each expert's first row slot.
3. Scatter. The builder reads the transpose SRAM in order, writes each block's descriptor to the descriptor SRAM at its expert's next slot, and writes that slot back into the transpose entry. This back-pointer is the transpose index of the weight-gradient pass.
4. Walk. The walker reads one of the two lists into a 16-entry prefetch queue, requests each block's 20 operand beats from the shared operand memory, and loads them into one of the two weight banks of the array while the previous block streams.

A built list can be walked any number of times, in either order.
For example, with top-2 routing of token block 0 to experts 3 and 1 and token block 1 to experts 1 and 2, the arrival list is (0,3), (0,1), (1,1), (1,2), the row pointers are 0 for experts 0 and 1, 2 for expert 2 and 3 for expert 3, and the row-ordered list is (0,1), (1,1), (1,2), (0,3).
The row walk fetches expert weights (``OPBASE_ROW + expert * 512``), and the column walk fetches per-block operands by row slot (``OPBASE_COL + slot * 512``).
The row walk of the example therefore reads its operands at offsets 512, 512, 1024 and 1536 from ``OPBASE_ROW``, and its column walk fetches slots 3, 0, 1 and 2, at offsets 1536, 0, 512 and 1024 from ``OPBASE_COL``.

The array
---------

Each PE is weight-stationary and holds two 16-bit BF16 weights, one for each bank.
A west beat carries one token, eight BF16 activations, one for each array row.
The activation of row r meets the 20 weights of row r, and the partial sums flow south from row 0 to row 7, so each south beat holds one token's 20 column sums.

A PE has three stages.
Stage M forms the exact product of two BF16 values (a 16-bit significand and a 10-bit exponent).
Stage A compares the product's exponent with the incoming sum's, swaps, and aligns the smaller operand with a sticky bit.
Stage N adds, normalizes and rounds once to nearest even into the FP32 sum register.
The product is formed one cycle ahead of the sum it joins, so the partial sum advances one PE row every two cycles.

Every tile input except the weights is captured by a register at the tile's edge, and every tile output comes from a register.
This adds one cycle per tile row to the partial-sum chain and one cycle per tile column to the activation path.
Row r of the array (tile row i = r / 2, k = r mod 2) therefore sees its activation 5i + 2k cycles after row 0, that is 0, 2, 5, 7, 10, 12, 15 and 17 cycles.
``act_skew`` adds these delays on the west side, and ``psum_egress`` delays tile column j by 3 - j cycles on the south side.

Weights are double-buffered.
Every beat carries its block's bank bit, and the M stage of every PE reads the bank that the beat carries.
The walker loads block k + 1 into the bank that block k - 1 used, and only once the last beat of block k - 1 has passed its last weight read, in row 7 of the last column.
The bank release is counted from the cycle the beat entered the array, since a beat never stalls after that.

Throughput
----------

With back-to-back blocks of T tokens, block k + 1's bank frees a fixed number of cycles F after block k's first beat enters the array, and block k + 1 needs it T cycles after that beat.
The reload takes the 20 operand beats, the operand latency L, and six cycles: three for the walker to take the block, form its base and issue the first request, and three from the ``op_rsp`` pin register to the first beat.
No stall occurs while T >= 20 + L + F + 6, which is 86 tokens at L = 40 with F = 20 (the exact figure is derived in ``doc/pipeline.rst``).
The sustained workload uses 128-token blocks and operand latencies of 8 to 40 cycles, so its steady state has no stalls.
Fill and drain cost about 90 cycles a walk, so a walk of 40 blocks (5,120 tokens) stays near 98% of the 160 MACs per cycle.
The testbench's two sustained runs, one for each walk order, print ``FIGURE mac_utilization_pct``, which is 100 x MACs done / (160 x cycles from the walk's first operand request to its last south beat).

Arithmetic
----------

The arithmetic rules are given once, in ``doc/interface.rst``.
Two choices there are worth a note.
Flushing is decided after rounding, on the rounded magnitude with an unbounded exponent, so a sum that rounds up to 2^-126 is kept.
NaN results are always the canonical quiet NaN, so the model and the RTL need not agree on payloads.

Clocks and resets
-----------------

=================  =======================  ============  =================================================
Clock              Period (func / shift)    Uncertainty   Registers
=================  =======================  ============  =================================================
``core_clk``       1.25 ns / 10 ns (*)      38 ps setup   array, control, SRAMs, operand and stream ports
``fabric_clk``     2.0 ns / 10 ns           60 ps setup   AHB-Lite slave, configuration, fabric end of the CDC bridge
=================  =======================  ============  =================================================

(*) 1.25 ns in the 800 MHz grade, the product of record, and 1.111 ns in the 900 MHz grade (Speed grades, below).

Hold uncertainty is 8 ps on both clocks, and OCV is 5% on cells and nets (10% on the SRAMs, which have only a typical view).
The two clocks are asynchronous.
They meet only in ``cdc_bridge`` and the reset synchronizers: a start request (toggle), its acknowledge, a status snapshot request and acknowledge with held data, and the core reset carried into the fabric.

``core_rst_n`` is asserted asynchronously and released through ``reset_sync``.
Every other core register has a synchronous reset or none, because the kit's scan flops have no asynchronous reset.
``fabric_rst_n`` is asserted and released synchronously to ``fabric_clk``, like HRESETn.

In the ``func`` mode ``scan_en`` is 0.
In the ``shift`` mode it is 1, both clocks run at 100 MHz, and both resets are released.

Timing budgets
--------------

The budgets outside the block are the requirements', in ns, and the same in both speed grades.
What is left inside the block at 1.25 ns is below; at 1.111 ns each ``core_clk`` share inside is 139 ps shorter (``doc/interface.rst``, Clocks, speed grades and port timing).

=========================  ============  ===========  ==========================================
Interface                  Outside       Inside       First or last register
=========================  ============  ===========  ==========================================
operand request, return    815 ps        435 ps       pin flops in the north strip, under the pins
assignment stream          625 ps        625 ps       ``asg_intake`` input and ready flops
west in, east out          500 ps        750 ps       west FIFO, east FIFO output register
south out                  560 ps        690 ps       south flops in the south strip
AHB-Lite (2.0 ns)          1.0 ns        1.0 ns       slave registers in the north-east corner
=========================  ============  ===========  ==========================================

Inside the tile, the edge registers take their inputs from a neighbour tile or from a channel register across a 12 um channel.
The tile's own budgets give 0.40 ns to the outside on each side of a tile-to-tile path, so that the driving tile, the channel and the receiving tile fit in one period of either grade.
Their minimum input delays are 0 ps: an input may change from the mean clock arrival at the tile's registers on, and each tile pads its own inputs to that.
Every input leaves a register at the sender's edge through an output buffer, which at FF gives at least 36 ps after the sender's clock; the engine clocks its registers and the tiles' within 20 ps of the mean, and the 5% derates part the unshared clock path of sender and receiver by at most 15 ps more, so the earliest change comes at least 1 ps after the mean (derivation in ``constraints/gemm_tile.sdc``).
Release 1.0 counted -20 ps here, which cost each input about two more hold cells, and flat timing then read the tile-to-tile hold at +54.2 ps.

West pins to east pins take three cycles (west, centre and east registers), which the requirements allow.
The operand return takes four registers to a PE's weight register (pin flop, distributor, tile-row register in the channel, weight register), with a fifth allowed for a repeater register if the floorplan needs one.

Floorplan
---------

The tile is near-square at 58% utilization.
At the planned size (about 1,700 scan flops at 0.36 um2 and 26,000 other cells at 0.09 um2, about 2,950 um2 of cells) the core would be about 5,100 um2, about 72 um on a side.
The tile as first built had 14,453 cells at synthesis and 1,851 um2 of cells with its scan flops, so at 58% its core is 58.374 x 58.590 um and its die 59.454 x 59.670 um (3,548 um2).
That outline is fixed from then on, since the engine places the tiles on it, and the tile's netlist must fit it at 58%: release 1.3's tile, synthesized for 1.111 ns at 92% of the period, had 15,550 cells and 2,085.5 um2 with its scan flops, 61.0% of the same core; release 1.4's, synthesized for 1.2 times the period at the highest effort, has 14,329 cells and 1,964.1 um2, 57.4% (``runs/2026-12-22_tile_area_attempts.rst``), and the floorplan stops a netlist that fills more than 58%.
Its west and east pins are on M4 and its north and south pins on M5, with every output at the offset of its input partner, so neighbouring tiles connect with straight wires across a channel.

The engine is drawn with north up.
The 16 tiles sit in the middle in a 4 x 4 grid, all in R0, with 12 um channels.

=================  ============  =================================================================
Region             Size          Contents
=================  ============  =================================================================
north strip        about 48 um   operand port flops under the ``op_*`` pins, weight distributor, intake, builder, walker and both SRAMs on the west half, AHB slave and CDC bridge in the north-east corner
west strip         about 8 um    ``act_ingress`` and ``act_skew``, each row's delay line at its tile row's height
south strip        about 10 um   ``psum_egress``, each column's flops under its tile column
east strip         about 5 um    the east FIFO and its output register
channels           12 um         tile-row weight registers, tile reset registers, clock buffers
=================  ============  =================================================================

With 72 um tiles the outline would be about 8 + 4 x 72 + 3 x 12 + 5 = 337 um wide and 48 + 4 x 72 + 3 x 12 + 10 = 382 um tall.
With the tile as built it is 286.848 x 334.800 um (96,037 um2).
The channels are 11.970 um across and 11.994 um down, the widest under 12 um that keep every tile origin on the 0.048 um pitch of the tiles' pins (``runs/2026-12-21_engine_first_layout.rst``).

The 131-bit forward path runs along the middle horizontal channel on M4 and M6, so the west and east activation pins sit at its height.
The four weight slices go down on M7 over the tiles and enter horizontal channel i to reach tile row i.
In the layout as built the router takes them down the middle vertical channel instead, which meets timing with margin, so we left it so.
Partial sums cross the horizontal channels straight down on M5, and row activations cross the vertical channels on M4.

Clock tree
----------

``core_clk`` enters at the centre of the north edge.
One balanced tree reaches the 16 tile clock pins, all on one level and at most 20 ps apart at every corner, and leaf trees serve the strips.
Horizontal branches run in the horizontal channels on M4 and M6, vertical ones on M7 or in the vertical channels, and buffers sit only in channels and strips.
The engine's own registers are balanced against the tiles' internal latency, and the SRAM clock pins hang on the register tree.
The budget is about 250 ps for the engine tree and 200 ps inside a tile, against the limit of 595 ps of insertion delay at SS and 100 ps of skew, both measured flat from the port to every register.
``fabric_clk`` has a small tree of its own in the north-east corner.

Power
-----

The tile grid has M1 rails and M5 and M6 straps, and the tile's power pins are its M6 straps.
The engine adds M1 rails in its strips and channels and an M8 and M9 mesh, which reaches the tiles' M6 straps through via stacks that take M7 only where they land.
The engine is fed from the chip's bumps: for each rail, a 50 um grid of 16 um pads, each modelled as five feed points along every M9 strap under it.
The 3% static drop limit is shared between the levels, 0.5% inside a tile and 2.5% in the engine grid, because the engine grid carries the whole engine's current from the bumps while a tile's grid is short.

Engines abut at a pitch of 286.848 um, which is not a multiple of 50 um, so a chip-wide bump grid lands at a different phase on every engine of a row.
Over any 32 neighbouring engines of a row the phases fill the 50 um pitch with no gap over 2.6 um, and rows abutted at 334.8 um do the same in y.
The 2.5% limit therefore binds on the worst phase of each rail's grid, and every pad over the die counts, including one that straddles an edge and also feeds the neighbour.
We found the worst phases by a scan of the pitch on a reduced model of the M6, M8 and M9 grid (2 um steps, then 0.5 um in y), and confirmed them with sign-off's own drop check.
The grids of the neighbouring engines, which join this one at the edges, are left out.
A grid aligned to the origin of every engine would need a break in the bump pitch at each engine boundary, and we do not assume one.

Pad centres are given from the engine's origin, the lower-left corner of the die, for every integer i and j that puts the pad over the die.

========================================  ===========================  ===========================  ======  ======
Bump model                                VDD pads (um)                VSS pads (um)                VDD     VSS
========================================  ===========================  ===========================  ======  ======
worst phase of each rail (binding)        (38 + 50i, 38 + 50j)         (34.832 + 50i, -7 + 50j)     1.97%   1.71%
checkerboard aligned to the origin        (25 + 50i, 25 + 50j)         (50i, 50j)                   1.35%   0.97%
the same without the west and south pads  (25 + 50i, 25 + 50j)         (50 + 50i, 50 + 50j)         1.35%   2.12%
========================================  ===========================  ===========================  ======  ======

The table's figures are from the bump study (``runs/2026-12-21_ir_activity_and_bumps.rst``), with each tile at 5.27 mW.
With each tile at the 6.45 mW of the tile testbench's workload run, release 1.1's run reads 1.93% (13.5 mV) on VDD and 1.73% (12.1 mV) on VSS on the binding model (``runs/2026-12-21_release_1.1.rst``; release 1.0, with tiles at 6.63 mW, read 2.06% and 1.73%).
Adding the tile's own drop of 0.28% on VDD and 0.33% on VSS gives 2.21% and 2.06% against the 3% per rail.
The last row is the model of the earlier sign-off runs, which leaves out the VSS pads centred on the west and south edges.
Its VSS figure is higher than at any phase that we scanned, because its first VSS pads are centred 50 um in from the west edge, where a uniform grid always has a pad over a VSS strap within 35 um of it.
A tile's own drop, with ideal supplies on its M6 pins and the activity of the tile testbench's workload run, is 0.28% on VDD and 0.33% on VSS (release 1.1's run).

Power comes from the sustained workload of each level's testbench at the grade's period, the run ``workload_row`` of the engine testbench and the run ``workload`` of the tile testbench.
The tile's run plays the engine's row walk as tile (1, 0) sees it, with running sums on ``psum_in``, and gives 6.45 mW (6.63 mW in release 1.0), against 5.27 mW for tile (0, 0) in an earlier layout, whose ``psum_in`` is always zero.
Every tile counts at 6.45 mW, so the engine draws 123.1 mW, of which 103.3 mW is in its 16 tiles (release 1.1's run; 126.5 and 106.0 mW in release 1.0).
Of the tile's power, 26.2 uW is leakage at TT, against 22.4 uW in release 1.0: hold repair no longer trades SLVT cells for LVT ones on hold-failing paths (``runs/2026-12-21_release_1.1.rst``).
Release 1.3's tile leaked 33.4 uW with 14.1% SLVT cells; release 1.4's leaks 25.9 uW with 7.6%, since the tree stage moves cells with slack back from SLVT to LVT, and draws 6.48 mW at 800 MHz and 7.28 mW at 900 MHz (``runs/2026-12-22_release_1.4.rst``).
The column walk (``workload_col``) gave the engine the same power as the row walk within 2 uW in the bump study.
Each SRAM is counted at 1.5 mW on top of the 2.28 mW that the kit's Liberty gives it on the workload, 3.78 mW in all.

Cells and threshold voltages
----------------------------

LVT is the base flavour.
SLVT is used only where the slack needs it, at most 28% of the cells at each level; after the clock tree, the tile's cells with slack go back from SLVT to LVT (``flow/common/vt_recover.tcl``).
RVT is not used: its cells would add RVTN and RVTP obstructions to the tile's abstract and so change the engine's LEF (``doc/design_review.rst``, G4).

Scan
----

Scan is mux-D with the kit's SDFH and SDFL cells.
A chain never mixes clocks and never passes through a reset synchronizer.
Each tile has two chains.
The engine has eight core chains and one fabric chain.
Core chain 2j + c runs down tile column j through chain c of each of its four tiles, and then through a share of the engine's own core registers.
Clock gates take ``scan_en`` as their test enable.

Release 1.2
-----------

Release 1.2 added ``STATUS.ERR_RETURN``, so that firmware can tell an operand return that reached an engine with no request outstanding from a healthy run, and moved ``ID`` to 0x45524702 (``doc/interface.rst``).
It was taken as an ECO on release 1.1's routed engine, as a block takes a late change after hand-off, and the tile was unchanged.
The flag is one register in the operand port, set by exactly the returns that the port already dropped outside reset and cleared by the start's take and the core reset.
It reaches ``STATUS`` the way ``ERR_NO_LIST`` does, through one more bit of the core's held status word and of the fabric's snapshot, and a register in the slave that is reset and loaded like ``ERR_NO_LIST``'s, so that a fabric reset blanks it with the other fields.
The review finding for each hazard of the change is in ``doc/design_review.rst`` (E1 to E5); the ECO's patches and script are described at release 1.2's commit, f545c79.

Speed grades (release 1.3)
--------------------------

Release 1.3 folds release 1.2's change into the RTL, so that ``rtl/`` is release 1.1's RTL with release 1.2's patch applied, and adds a 900 MHz grade of the same engine for a higher-clocked chip.
A speed grade is a bin of one design: each level has one layout, closed at 1.111 ns, and it is signed off under the 800 MHz grade's limits and under the 900 MHz grade's.
The chip team gets one GDS, one LEF and one set of Liberty views, with an SDC for each mode and grade.

=======================================  =========================  =========================
Item                                     800 MHz grade              900 MHz grade
=======================================  =========================  =========================
``core_clk`` in ``func``                 1.25 ns                    1.111 ns
``fabric_clk``, scan shift, uncertainty  as above                   the same
port budgets                             as above, in ns            the same in ns
crossing and ``core_rst_n`` bounds       1.25 ns                    1.111 ns
insertion delay, skew                    at most 595 ps, 100 ps     the same
outline, pins, layers, tile outline      as release 1.2             the same layout
SLVT share, static drop, throughput      28%; 0.5% and 2.5%; 90%    the same, the drop at the 900 MHz workload
=======================================  =========================  =========================

Sign-off configurations: ``gemm_tile`` and ``gemm_engine`` for the 800 MHz grade, ``gemm_tile_900`` and ``gemm_engine_900`` for the 900 MHz grade.
Both grades read the same constraint files, with the functional ``core_clk`` period set by the variable ``CORE_PERIOD_FUNC``, and the 900 MHz engine reads the 900 MHz tile's sign-off run for its tile macro.
The tile's outline and pin plan, and the engine's LEF and pin order, are release 1.2's.
Release 1.3's tile synthesis aimed at 92% of the period, and its netlist filled 61% of the tile's core, where release 1.0 sized the core at 58% of its netlist (``runs/2026-12-22_tile_900_synthesis.rst``); release 1.4 brings it back to 57.4% on the same layout rules (``runs/2026-12-22_tile_area_attempts.rst``).
The review findings of the plan are F1 to F4 in ``doc/design_review.rst``.

Four-column derivative
----------------------

``gemm_engine_c4`` is the engine at C = 4, an 8 x 16 array of 128 MACs a cycle in 16 tiles of its own, ``gemm_tile_c4``.
Release 1.6 stays the released design, and nothing in ``rtl/``, ``tb/`` or ``tests/`` changes for the derivative.
We make its sources in the build folder instead (``make c4-sources``): a copy of the RTL, the benches and the model gets release 1.6's RTL and bench patches from ``eco/release_1.6`` first, and then the derivative's own patches from ``derivative/``.
The derivative's RTL patch sets ``PE_COLS`` to 4 and its ``ID``, and names the modules ``gemm_engine_c4`` and ``gemm_tile_c4``.
Its bench patches set the engine testbench and the tile testbench to four columns, to the new module names and to the new ``ID``, and they follow ``doc/interface.rst`` (Four-column derivative), not the patched RTL.
The model writes the derivative's vectors into the same build folder with ``--pe-cols 4`` (``make c4-cases``), so they are never committed.

With 16 operand beats a block, the stall-free bound of ``doc/pipeline.rst`` becomes T >= 42 + L, 82 tokens at L = 40, and a walk of N blocks takes N T + 44 + L cycles.
The sustained workload therefore runs at about 98.4% of the 128 MACs a cycle, against the same bar of 90%.

The derivative's bumps are modelled at its own worst phases, VDD pads at (37 + 50i, 47 + 50j) um and VSS pads at (34.832 + 50i, 17 + 50j) um (``signoff/gemm_engine_c4.bumps.toml``), found by a scan of both phases with sign-off's drop check (``runs/2026-12-23_c4_bump_phases.rst``).
