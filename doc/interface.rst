Erythrite-GEMM interface
========================

This page specifies what is seen at the ports and in the registers of ``gemm_engine`` and of its hardened tile ``gemm_tile``.
It is complete enough to write a testbench from, without the RTL.
``PE_COLS`` (C) is 5, so the array has 8 rows and 4C = 20 columns, a block's operand has 20 beats, and the peak rate is 160 MACs per cycle.
The figures below are for C = 5, and each one that depends on C says how.

Data formats
------------

An activation and a weight are BF16 (sign, 8-bit exponent, 7-bit fraction).
A partial sum is FP32.
Bit ``16r+15:16r`` of a 128-bit activation or operand beat belongs to array row r, and bit ``32c+31:32c`` of a south beat to array column c.

Assignment word (``asg_data``):

=====  ===============  =======================
Bits   Field            Meaning
=====  ===============  =======================
31     ``LAST``         last word of the stream
30:22  reserved         ignored
21:16  ``EXPERT``       local expert, 0 to 63
15:0   ``TOKEN_BLOCK``  token-block index
=====  ===============  =======================

Arithmetic
----------

Each processing element (PE) at array row r and column c computes ``s_out = s_in + a * w``, where ``a`` is the token's activation for row r, ``w`` is the stationary weight of that PE, and ``s_in`` is the sum from row r - 1.
Row 0 starts from +0.0, so column c of a south beat is the sum over rows 0 to 7 taken in that order, with one rounding per row.

One step is defined on exact values:

1. A BF16 input with exponent field 0 reads as zero of its sign, whatever its fraction.
   An FP32 ``s_in`` with exponent field 0 also reads as zero of its sign.
2. If any input is NaN, or the product is infinity times zero, or an infinite product meets an infinite ``s_in`` of the other sign, the result is the quiet NaN ``0x7FC00000``.
3. Otherwise, if the product or ``s_in`` is infinite, the result is that infinity.
4. Otherwise the exact sum ``S = a * w + s_in`` is formed without any intermediate rounding.
   If S is zero, the result is -0.0 when the product and ``s_in`` are both negative zeros, and +0.0 otherwise.
5. S is rounded to 24 significant bits, to nearest with ties to even, with an unbounded exponent.
   If the rounded magnitude is 2^128 or more, the result is infinity of the sign of S.
   If it is below 2^-126, the result is zero of the sign of S (flush after rounding).
   Otherwise it is the FP32 value.

The reference model in ``model/`` implements exactly these steps, and the testbench compares every south beat with it bit for bit.

List build
----------

A ``BUILD`` job raises ``asg_ready`` and takes assignment words until it accepts one with ``LAST`` set.
Words are numbered in arrival order from 0, counting only the words that are kept.

* A word whose ``TOKEN_BLOCK`` is smaller than that of the last kept word is dropped and sets ``ERR_ORDER``.
* A word that arrives after 256 words have been kept is dropped and sets ``ERR_OVERFLOW`` only, whatever its token block.
* A dropped word with ``LAST`` set still ends the intake, and no word after ``LAST`` is taken.
* The first word is always kept, so a built list holds 1 to 256 entries.
* Equal token blocks, and the same pair twice, are allowed and make separate blocks.

During the intake, ``BLOCKS`` counts the words kept so far and ``ERR_ORDER`` and ``ERR_OVERFLOW`` are set at the drop; all three are cleared when the intake begins.
Once the intake ends, ``BLOCKS`` (N) is the number of kept words.
The row-ordered list holds the kept words sorted by expert, and by arrival within one expert.
The slot of a word is its position in that list, ``rowptr[e] + j`` for the j-th kept word of expert e, where ``rowptr`` is the exclusive prefix sum of the per-expert counts.
The column-ordered list is the kept words in arrival order, each with its slot (the transpose index).
The list stays valid until the next ``BUILD`` or a core reset.

Walk
----

A ``WALK`` job processes the list in the order that ``ORDER`` selects:

==========  ===================  =============================
``ORDER``   Block k of the walk  Operand base of block k
==========  ===================  =============================
0 (row)     slot k               ``OPBASE_ROW + expert * 512``
1 (column)  arrival k            ``OPBASE_COL + slot * 512``
==========  ===================  =============================

For each block the engine requests 4C = 20 operand beats, beat c at byte address ``base + 16 * c`` (a 40-bit sum, modulo 2^40), in the order c = 0 to 19.
The block stride (512 bytes) is 16 x 4C rounded up to a power of two.
Both operand bases must be multiples of 16.
Beat c holds column c of the block's weights, and bits ``16r+15:16r`` go to the PE at row r and column c.

The west stream carries the walk's blocks in walk order.
Each beat is one token, and ``west_act_last`` marks the last token of a block.
The k-th block of the stream (counted from the first beat accepted after the walk starts, or waiting in the engine when it starts) is multiplied with the operand of block k.
For every token the engine sends one south beat with the 20 column sums, in token order, with ``south_psum_last`` equal to the token's ``west_act_last``.
The walk is done after the south beat of the last token of block N - 1.

Every west beat that enters the array also leaves on the east port, unchanged and in order.
When no older beat waits in the engine, the block's weights are loaded and the east side has not stalled, a beat that the west port accepts at clock edge t is presented on the east port from edge t + 2, three cycles after it was first presented on the west port.
It passes exactly three registers (west, centre and east).
West beats that arrive while no walk needs them wait in a four-beat input buffer.
``west_act_ready`` is high in a cycle only when, after the edge that starts it, at most two beats wait besides one accepted at that edge.

Ports of ``gemm_engine``
------------------------

All signals are active high unless named ``_n``.
Valid/ready pairs transfer at a rising clock edge at which both are 1.
Once raised, an engine output valid stays raised, with its data unchanged, until the transfer or a core reset.
The engine does not require an input valid to stay raised until its transfer.

====================  ===  =====  ======  ================================================================================
Port                  Dir  Width  Clock   Meaning
====================  ===  =====  ======  ================================================================================
``core_clk``          in   1              core clock, 800 MHz or 900 MHz by speed grade
``core_rst_n``        in   1      async   core reset, asserted asynchronously
``fabric_clk``        in   1              configuration clock, 500 MHz, asynchronous to core
``fabric_rst_n``      in   1      fabric  configuration reset, synchronous like HRESETn
``west_act_valid``    in   1      core    west beat valid
``west_act_last``     in   1      core    last token of a block
``west_act_data``     in   128    core    eight BF16 activations
``west_act_ready``    out  1      core    from a register
``east_act_valid``    out  1      core    east beat valid
``east_act_last``     out  1      core
``east_act_data``     out  128    core
``east_act_ready``    in   1      core
``south_psum_valid``  out  1      core    one beat per token, no back-pressure
``south_psum_last``   out  1      core
``south_psum_data``   out  640    core    twenty FP32 sums (32 x 4C bits)
``op_req_valid``      out  1      core    operand request
``op_req_addr``       out  40     core    byte address, 16-byte aligned
``op_req_ready``      in   1      core
``op_rsp_valid``      in   1      core    one return beat, in request order, no back-pressure
``op_rsp_data``       in   128    core
``asg_valid``         in   1      core    assignment word valid
``asg_data``          in   32     core
``asg_ready``         out  1      core
``ahb_hsel``          in   1      fabric  AHB-Lite HSEL
``ahb_haddr``         in   12     fabric  HADDR[11:0]
``ahb_htrans``        in   2      fabric  HTRANS, of which only bit 1 is read
``ahb_hwrite``        in   1      fabric  HWRITE
``ahb_hsize``         in   3      fabric  HSIZE
``ahb_hwdata``        in   32     fabric  HWDATA
``ahb_hready``        in   1      fabric  HREADY
``ahb_hreadyout``     out  1      fabric
``ahb_hresp``         out  1      fabric  0 OKAY, 1 ERROR
``ahb_hrdata``        out  32     fabric
``scan_en``           in   1      both    scan shift enable, 0 in functional use
``scan_in``           in   9      both    chains 0 to 7 on ``core_clk``, chain 8 on ``fabric_clk``
``scan_out``          out  9      both    0 in the RTL, because the chains are stitched in the layout
====================  ===  =====  ======  ================================================================================

The operand memory answers every accepted request with exactly one ``op_rsp_valid`` beat, in request order, any number of cycles later (1 or more).
The engine never has more than 20 (4C) requests outstanding.
A return that arrives while the core is in reset, or with no request outstanding, is dropped.
A dropped return that arrived with no request outstanding also sets ``STATUS.ERR_RETURN`` (see Stray operand returns).

Clocks, speed grades and port timing
------------------------------------

One layout of the engine, and of its tile, is signed off in two speed grades, which differ only in the functional ``core_clk`` period and in what follows from it:

=================================  ============================  ============================
Figure                             800 MHz grade                 900 MHz grade
=================================  ============================  ============================
``core_clk`` in ``func``           1.25 ns                       1.111 ns
``fabric_clk`` in ``func``         2.0 ns                        2.0 ns
both clocks in ``shift``           10 ns                         10 ns
crossing and ``core_rst_n`` bound  1.25 ns                       1.111 ns
scan port budgets                  40% of the clock's period     40% of the clock's period
=================================  ============================  ============================

The 800 MHz grade is the product of record; the 900 MHz grade is a faster bin of the same GDS, LEF and Liberty views, with its own SDC files.
Every cycle count on this page, and every behaviour at the ports, is the same in both grades.

The port budgets are the time outside the engine, from the mean clock arrival at the engine's registers, and are the same in ns in both grades, because the delays outside (a neighbour's output stage, the bank multiplexer and its route, the router's logic) do not shrink with the engine's clock.
The time left inside therefore shrinks by 139 ps at 900 MHz:

=================================  ============  ================  ================
Ports                              Outside       Inside, 800 MHz   Inside, 900 MHz
=================================  ============  ================  ================
``op_*``                           815 ps        435 ps            296 ps
``asg_*``                          625 ps        625 ps            486 ps
``west_act_*``, ``east_act_*``     500 ps        750 ps            611 ps
``south_psum_*``                   560 ps        690 ps            551 ps
``ahb_*``, ``fabric_rst_n``        1.0 ns        1.0 ns            1.0 ns
=================================  ============  ================  ================

Minimum input and output delays are 0 ps in both grades.
``core_rst_n`` is asynchronous; its assertion reaches the reset synchronizers of both domains and the gating of the engine's outputs within one functional ``core_clk`` period of the grade.

Configuration registers
-----------------------

The slave decodes ``ahb_haddr[11:0]``.
Only 32-bit accesses (``HSIZE`` = 2) to word addresses are supported.
An address that is not a multiple of 4 reads as 0 and ignores writes, as an unused offset does.
``HTRANS[0]`` is not read, so SEQ is taken as NONSEQ and BUSY as IDLE.

======  =================  ======  ==========================================================================================================================================================================
Offset  Name               Access  Contents
======  =================  ======  ==========================================================================================================================================================================
0x000   ``ID``             RO      0x45524703
0x004   ``CTRL``           RW      write: bit 0 ``START``, bit 1 ``BUILD``, bit 2 ``WALK``, bit 3 ``ORDER``; read: bits 3:1 of the last start accepted since the last fabric reset (0 before any), bit 0 as 0
0x008   ``STATUS``         RO      see below
0x010   ``OPBASE_ROW_LO``  RW      operand base for the row-order walk, bits 31:0
0x014   ``OPBASE_ROW_HI``  RW      bits 39:32 in bits 7:0
0x018   ``OPBASE_COL_LO``  RW      operand base for the column-order walk, bits 31:0
0x01C   ``OPBASE_COL_HI``  RW      bits 39:32 in bits 7:0
======  =================  ======  ==========================================================================================================================================================================

Other offsets read as 0 and ignore writes.
Writes to RO registers are ignored with an OKAY response.
A write to ``CTRL`` with ``START`` clear changes nothing.

``STATUS`` fields:

====  =================  ==================================================
Bits  Field              Meaning
====  =================  ==================================================
0     ``BUSY``           a started job has not finished
1     ``DONE``           the last started job has finished
2     ``CORE_RESET``     the core is in reset, as seen in the fabric domain
3     ``LIST_VALID``     a built list is held
4     ``ERR_ORDER``      the last build dropped a word out of order
5     ``ERR_OVERFLOW``   the last build dropped a word beyond 256
6     ``ERR_NO_LIST``    the last walk found no valid list
7     ``ERR_RETURN``     an operand return arrived with none outstanding
16:8  ``BLOCKS``         entries in the list
17    ``START_REFUSED``  a start got the ERROR response (see Refused starts)
====  =================  ==================================================

``STATUS`` bits 31:18 read as 0, and so do bits 31:8 of ``OPBASE_ROW_HI`` and ``OPBASE_COL_HI``.

A job is started by a write to ``CTRL`` with ``START`` set and ``BUILD`` or ``WALK`` or both (a build followed by a walk).
The start takes ``BUILD``, ``WALK``, ``ORDER`` and both operand bases as they are at that write.
Later writes to the registers do not change the job that was started.

Timing of an access:

* Every read, and every write other than to ``CTRL``, completes with no wait state and OKAY.
* A read of an operand base register in the access right after a write to it returns the written value.
* A write to ``CTRL`` has one wait state and then completes with OKAY, or with the two-cycle ERROR response.
* An access with ``HSIZE`` other than 2 gets the two-cycle ERROR response and changes nothing.

A start gets the ERROR response, and changes nothing, when ``STATUS.BUSY`` or ``STATUS.CORE_RESET`` reads 1, when neither ``BUILD`` nor ``WALK`` is set, or after a fabric reset until ``STATUS`` shows the core again (see Resets).
An accepted start sets ``BUSY`` and clears ``DONE`` at once, so a ``STATUS`` read in the next access returns ``BUSY`` = 1.
``BUSY``, ``DONE`` and the other snapshot fields then change only from a snapshot that the core took after it took that start.
``DONE`` stays set until the next accepted start.
``STATUS`` follows the core within 40 fabric cycles of any change.

A walk with ``LIST_VALID`` clear ends at once with ``ERR_NO_LIST`` set and ``DONE`` set.

Refused starts
--------------

A bridge that posts its writes does not pass the ERROR response of a refused start back to the firmware, so ``STATUS.START_REFUSED`` keeps a record of it that the firmware can read.

* It is set by a write to ``CTRL`` with ``START`` set and ``HSIZE`` = 2 that gets the ERROR response because the start is refused: ``STATUS.BUSY`` or ``STATUS.CORE_RESET`` reads 1, neither ``BUILD`` nor ``WALK`` is set, or ``STATUS`` does not yet show the core after a fabric reset.
  It is set at the end of the write's wait state, so a ``STATUS`` read whose address phase follows the ERROR response returns it set.
* It is cleared by an accepted start, at the same edge at which ``BUSY`` is set, and by a fabric reset.
* A core reset, an access with ``HSIZE`` other than 2 (whose ERROR response does not set it), and a write to ``CTRL`` with ``START`` clear leave it as it is.
* It is a register of the fabric domain: it does not pass to the core, it is not part of the status snapshot, and it is not cleared or hidden while ``STATUS.CORE_RESET`` reads 1.

In release 1.5, ``ID`` reads 0x45524702 and ``STATUS`` bit 17 reads 0.

Stray operand returns
---------------------

A return is stray when the ``core_clk`` edge that samples ``op_rsp_valid`` finds no request outstanding.
A request is outstanding from the edge after the one at which ``op_req_valid`` and ``op_req_ready`` are both 1 until the edge that samples its return.
A return at the same edge as its request's acceptance is therefore stray, and one a cycle later is kept.

A stray return is dropped and sets ``ERR_RETURN`` in the core.
The flag stays set until the core takes the next accepted start, or until a core reset.
A rejected start (ERROR response) leaves it as it is.
It reaches ``STATUS`` through the status snapshot like the other error fields, so ``STATUS.ERR_RETURN`` follows it within 40 fabric cycles.
It reads 0 while ``STATUS.CORE_RESET`` reads 1, and after a fabric reset until ``STATUS`` shows the core again.

Returns sampled at the first two ``core_clk`` edges after ``core_rst_n`` rises are dropped without setting the flag, because the core is still in reset there.
From the third edge on, a stray return sets it.

The core takes a start at the third or fourth ``core_clk`` edge after the end of the ``CTRL`` write's wait state, depending on the phase of the two clocks.
A stray return sampled at a ``core_clk`` edge after the address phase of the ``CTRL`` write and before the third ``core_clk`` edge after the write completes may or may not show in ``ERR_RETURN`` after that start.
One sampled earlier is cleared by the start, and one sampled at that third edge or later sets the flag again.
Once the start has been taken, ``STATUS.ERR_RETURN`` shows it within 40 fabric cycles.

In release 1.1, ``ID`` reads 0x45524701, ``STATUS`` bit 7 reads 0, and a stray return is dropped without a trace.

Resets
------

``core_rst_n`` low resets the core domain.
While it is low, ``asg_ready``, ``west_act_ready``, ``op_req_valid``, ``east_act_valid`` and ``south_psum_valid`` are 0 from the moment it falls, returns on ``op_rsp`` are dropped, any job is abandoned, and the list is lost.
``STATUS.CORE_RESET`` reads 1 from at most 4 fabric cycles after ``core_rst_n`` falls until at most 6 fabric cycles after it rises, and a start is answered with ERROR while it reads 1.
In that time the fabric domain clears ``BUSY``, ``DONE``, ``LIST_VALID``, the error fields and ``BLOCKS``, and any start waiting for the core.
The configuration registers keep their values.
After ``core_rst_n`` rises, ``west_act_ready`` may rise from the third ``core_clk`` edge on.
West beats accepted before the reset, and those of the source that are not yet sent, belong to the abandoned walk: the source of the west stream must be reset with the engine (see the integration notes).

``core_rst_n`` must stay low for at least 64 ``core_clk`` cycles and 8 ``fabric_clk`` cycles, and for at least the operand memory's longest latency plus 20 (4C) cycles, so that no return of an old request arrives after it.

``fabric_rst_n`` low for a ``fabric_clk`` edge resets the fabric domain only.
It clears the configuration registers and ``STATUS``, ``START_REFUSED`` among them.
It does not touch a start accepted before it, whether or not the core has taken it yet, nor the configuration captured with it, so a running job goes on with that configuration, and no job starts or stops because of it.
Within 40 fabric cycles after ``fabric_rst_n`` rises, ``STATUS`` shows the core again.
During the reset the slave answers OKAY with no wait state and ignores transfers.
A transfer whose address phase is at the first ``fabric_clk`` edge after ``fabric_rst_n`` rises is carried out normally.
From the fabric reset until ``STATUS`` shows the core again, which it does with the first status snapshot applied after the reset (one taken during the reset, or shortly before it, counts), a start is answered with ERROR, since the blank ``BUSY`` cannot show a job that is still running.

Ports of ``gemm_tile``
----------------------

The tile holds 2 x C PEs.
Every input but the weight inputs is captured by a register at the tile's edge, and every output comes from a register.

=================  ===  =====  =====  ======================================================
Port               Dir  Width  Edge   Meaning
=================  ===  =====  =====  ======================================================
``core_clk``       in   1      north  clock
``tile_rst``       in   1      north  synchronous reset, active high
``scan_en``        in   1      north  scan shift enable and clock-gate test enable
``scan_in``        in   2      north  two scan chains
``scan_out``       out  2      south
``psum_in``        in   160    north  local column c's sum at bits ``32c+31:32c`` (32C bits)
``psum_out``       out  160    south
``wt_data``        in   32     north  row k's weight at bits ``16k+15:16k``
``wt_we``          in   5      north  write enable of local column c (C bits)
``wt_bank``        in   1      north  bank written
``act_in_valid``   in   2      west   one bit per row
``act_in_bank``    in   2      west   weight bank that the row's beat uses
``act_in_data``    in   32     west   row k's activation at bits ``16k+15:16k``
``act_out_valid``  out  2      east   ``act_in_*`` one cycle later
``act_out_bank``   out  2      east
``act_out_data``   out  32     east
=================  ===  =====  =====  ======================================================

A weight write with ``wt_we[c]`` set at edge t loads ``wt_data`` into bank ``wt_bank`` of both PEs of local column c at that edge.
An activation captured at edge t is multiplied in all C PEs of its row with the weight of the bank that it carries.
It reads the bank as it stands after edge t, so a write at edge t + 1 or later no longer reaches it.

A token of the tile is one activation for each row and one sum for each column.
We number a cycle by the rising edge that starts it, so an input in cycle p is captured at edge p + 1.
With ``SUM_STAGES`` = 2 the tile works to this schedule:

==============================  =====  =======================================
Signal                          Cycle  Constant in ``gemm_pkg``
==============================  =====  =======================================
row 0 activation on ``act_in``  p
sums on ``psum_in``             p + 1  ``PSUM_IN_DELAY`` = 1
row 1 activation on ``act_in``  p + 2  ``ROW_SKEW`` = ``SUM_STAGES``
sums on ``psum_out``            p + 6  ``PSUM_LATENCY`` = 2 ``SUM_STAGES`` + 2
==============================  =====  =======================================

``psum_out`` changes only at edge p + 6 of a token, when the token's sums arrive, and holds its value in every other cycle, through idle gaps and ``tile_rst`` alike.
A row 0 beat with no row 1 beat two cycles later therefore leaves ``psum_out`` unchanged.
A row 1 beat alone in cycle q changes ``psum_out`` at edge q + 4, to sums that are not defined, because no row 0 sum was formed for it.
``act_out_*`` repeats ``act_in_*`` one cycle later in every cycle, except for the ``tile_rst`` rule below.

``tile_rst`` high at edge t clears ``act_out_valid`` and drops every row beat captured at edge t, t - 1 or t - 2.
A token that loses its row 1 beat leaves ``psum_out`` unchanged, and a token that keeps only its row 1 beat acts as a row 1 beat alone.
The weight banks, ``act_out_bank`` and ``act_out_data`` are not reset.

Four-column derivative
----------------------

``gemm_engine_c4`` is release 1.6's engine built with C = 4, and its tile is ``gemm_tile_c4``.
Every rule on this page holds for the derivative as written, with C = 4 in each figure that depends on C.
The figures that change are these:

=============================================  ===================================  ===================================
Figure                                         ``gemm_engine``, release 1.6         ``gemm_engine_c4``
=============================================  ===================================  ===================================
array                                          8 x 20 PEs, 160 MACs a cycle         8 x 16 PEs, 128 MACs a cycle
``south_psum_data``                            640 bits                             512 bits (``[511:0]``)
operand beats a block                          20 (c = 0 to 19)                     16 (c = 0 to 15)
operand stride of an expert or slot            512 bytes                            256 bytes
operand requests outstanding, at most          20                                   16
``ID``                                         0x45524703                           0x45524304
south bus pin order                            bits 0 to 639 from west to east,     bits 0 to 511 from west to east,
                                               160 under each tile column           128 under each tile column
``gemm_tile`` ``psum_in`` and ``psum_out``     160 bits                             128 bits
``gemm_tile`` ``wt_we``                        5 bits                               4 bits
=============================================  ===================================  ===================================

Array column c is local column c mod C of tile column c / C, so in the derivative tile column j drives ``south_psum_data[128j+127:128j]``.
A row walk of expert 3, for example, requests its 16 beats from ``OPBASE_ROW + 768`` to ``OPBASE_ROW + 1008``.
The derivative's ``ID`` holds the characters ``ERC`` in bits 31:8 and its column count in bits 7:0, where release 1.6's holds ``ERG``, so firmware can tell the two engines apart.
Its ``STATUS``, registers, resets, port timing and cycle counts are release 1.6's.
