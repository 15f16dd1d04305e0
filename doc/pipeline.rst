Engine pipeline
===============

The engine's control is a set of fixed-depth pipelines around the tile array.
A west beat enters the array in one cycle and never stalls after that, so every delay below is a constant that the RTL derives from the tile's timing in ``gemm_pkg`` and from the engine's own sizes in ``engine_pkg``.
The figures are for ``PE_COLS`` = 5 and ``SUM_STAGES`` = 2, and each formula holds for the other values too.

We count in ``core_clk`` cycles.
Cycle n is the period that starts at rising edge n, so a register loaded at edge n shows its value in cycle n.

Constants
---------

=======================  ==================================================  =====  ================================================
Constant                 Derivation                                          Value  Use
=======================  ==================================================  =====  ================================================
``TILE_ROW_SKEW``        ``PSUM_LATENCY - PSUM_IN_DELAY`` = 6 - 1            5      activation delay per tile row
``row_skew(r)``          ``TILE_ROW_SKEW * (r / 2) + ROW_SKEW * (r mod 2)``  0..17  delay line of array row r in ``act_skew``
``MAX_ROW_SKEW``         ``row_skew(7)`` = 15 + 2                            17     valid and bank line in ``act_skew``
``ARRAY_PSUM_LATENCY``   ``3 * TILE_ROW_SKEW + PSUM_LATENCY`` = 15 + 6       21     row 0 activation to tile row 3's ``psum_out``
``egress_delay(j)``      ``(TILE_COLS - 1 - j) * TILE_COL_SKEW``             3 - j  de-skew of tile column j in ``psum_egress``
``SOUTH_LATENCY``        ``ARRAY_PSUM_LATENCY + egress_delay(0) + 1``        25     array entry to the south pins
``LAST_WEIGHT_READ``     ``15 + 2 + 3 + 1`` (tile rows, PE row, columns, M)  21     last M stage of a beat, after array entry
``BANK_FREE_DELAY``      ``LAST_WEIGHT_READ``                                21     array entry of a block's last beat to bank free
``WEIGHT_PIN_DELAY``     distributor and tile-row registers                  2      ``op_rsp`` pin register to the tile's ``wt_*`` pins
``WEIGHT_PIN_LIMIT``     ``WEIGHT_PIN_DELAY + 2`` (pin register, one spare)  4      ``op_rsp`` pins to the tile's ``wt_we`` pins, bound in the return-depth assertion
``BLOCK_BEATS``          ``ARRAY_COLS`` = 4C                                 20     operand beats per block, requests outstanding
``BLOCK_SHIFT``          ``ceil(log2(16 * BLOCK_BEATS))``                    9      block stride of 512 bytes
``QUEUE_DEPTH``          fixed                                               16     descriptor prefetch queue
``WEST_DEPTH``           head register and three entries                     4      west input FIFO
``EAST_DEPTH``           ``3 + CREDIT_RETURN_STAGES``                        5      east FIFO entries and east credits
=======================  ==================================================  =====  ================================================

One token
---------

Take a beat that the west port presents in cycle t - 1 and accepts at edge t, into an empty input FIFO, while its block's bank is loaded and an east credit is free.
The FIFO head is the west register, and the beat leaves it in the same cycle into the array and the centre register.
We call that cycle p, the array entry, and every array delay counts from it.
Here p = t.

================  =============  ===================================================================
Cycle             Where          What happens
================  =============  ===================================================================
t - 1             west pins      the beat is presented with ``west_act_ready`` high
t = p             west register  head of the input FIFO, row 0 on tile (0, 0)'s ``act_in`` pins
p + 1             centre         centre register in the middle channel
p + 2             east pins      east FIFO output register, three cycles after the west pins
p + row_skew(r)   tile (i, 0)    row r's activation on the pins of tile column 0
p + 20            tile (3, 3)    row 7's activation on the pins of the last tile column
p + 21            tile (3, 3)    the M stage of row 7 in the last column, the beat's last weight read
p + 21 + j        tile (3, j)    the token's sums on ``psum_out`` of tile column j
p + 24            south strip    all columns aligned after ``egress_delay(j)`` registers
p + 25            south pins     the south register, with valid and last from a 25-stage line
================  =============  ===================================================================

When the FIFO holds older beats, or the bank or a credit is missing, the beat waits in the FIFO and p is later than t.
Nothing after array entry depends on the west pin.

Weights
-------

A return is captured by the ``op_rsp`` pin register every cycle and kept only with a request outstanding.
Say the kept return is in the pin register in cycle x.
The distributor register splits it into four tile-row slices with a one-hot column write enable in cycle x + 1, and the tile-row registers in the horizontal channels drive the ``wt_*`` pins of all four tiles of their row in cycle x + 2.
The PE weight register captures at the end of that cycle, which makes it the fourth register after the pins, one fewer than allowed.
When the block's last column reaches the pins of tile row 0, the walker marks the bank ready, and the first beat of the block can enter from cycle x + 3.

The return-depth assertion in ``gemm_engine`` checks the depth from the pins, so that a register added anywhere on the way counts, inside the operand port too.
It takes a return presented at the ``op_rsp`` pins as kept while a request accepted at the ``op_req`` pins is still unanswered.
A return kept in cycle t (so x = t + 1) must raise a write enable at the pins of tile rows 0 and 3 by cycle t + ``WEIGHT_PIN_LIMIT`` = t + 4, and the RTL does it in cycle t + 3.

The return counter numbers kept returns 0 to 19 within a block, and the bank flips after every 20, starting from bank 0 at each walk.
The walker never has more than 20 requests issued and unanswered, so the bank of a return is always the bank of the block that the walker is loading.

Bank release
------------

Block k uses bank k mod 2, and block k + 2 reuses the bank of block k.
Say the last beat of block k enters in cycle p.
Its last weight read is in cycle p + 21, and the tile accepts a write to that bank on its pins from that cycle on, because the M stage reads the weight register before the write lands at the end of the cycle.
The walker therefore frees the bank in cycle p + ``BANK_FREE_DELAY`` = p + 21, counted from array entry and not from the west pin.

A write cannot follow the release at once.
From the free cycle F the walker takes the block from its queue (F), forms the base (F + 1) and issues the first request (F + 2), which is on the pins in F + 3 and accepted at the end of it.
A return one cycle later is in the pin register in F + 5 and on the tile pins in F + 7, so the first write of block k + 2 comes at least seven cycles after the bank could take it.

The bank check in ``weight_distributor`` keeps a count of beats in flight per bank over the cycles p to p + 20 of each beat.
It fails when a write reaches any tile row for a bank with a beat in flight.

Stall-free block length
-----------------------

Let L be the operand latency in edges, from the edge that accepts a request to the edge that captures its return in the pin register (L = 1 for a return presented in the cycle right after the acceptance).
With back-to-back blocks of T tokens and a ready memory, say block k's first beat enters in cycle P, so block k - 1's last beat entered in P - 1.

============================  ====================================
Event                         Cycle
============================  ====================================
bank of block k + 1 free      P - 1 + 21 = P + 20
first request on the pins     P + 23
20th request accepted         end of P + 42
its return in the pin reg     P + 43 + L
bank ready, first beat        P + 46 + L
============================  ====================================

Block k + 1 needs its bank in cycle P + T, so no stall occurs while T >= ``BANK_FREE_DELAY + BLOCK_BEATS + WEIGHT_PIN_DELAY + 3 + L`` = 46 + L.
That is 53 tokens at L = 7 and 86 at L = 40, and the unit test runs both limits and one token less, which stalls exactly once.
The sustained workload's 128-token blocks leave 42 cycles of margin at L = 40.

From the first request on the pins to the last south beat, a stall-free walk of N blocks of T tokens takes N T + 48 + L cycles (20 requests, L, three cycles to the first entry, the tokens, then 25 to the south pins).
For 40 blocks of 128 tokens at L = 40 that is 5,120 tokens in 5,208 cycles, 98.3% of the peak.

West and east buffers
---------------------

``west_act_ready`` comes from a register that assumes a beat arrives in the current cycle, so it is high only while the FIFO will have room for one more beat after the current edge.
The beat that can still arrive in the cycle after ready falls therefore always has room.
With four entries the FIFO drains two beats while ready rises again and the source restarts, so a stall release adds no bubble to a continuous stream.

A beat leaves the FIFO only with an east credit.
The credit comes back through a register at the east end and one at the west end after the east transfer.
A credit used for a pop decided in cycle c is counted again in cycle c + 5 (centre, east register, transfer, two return registers), so five credits, and five east entries, keep a stream going at one beat per cycle.

List build and walk
-------------------

The intake registers each assignment word at the pins, decides in the next cycle whether to keep it, and counts it and writes it to the transpose SRAM in the cycle after.
The scan takes two cycles per expert (128 cycles), and the scatter four cycles per kept word.
With two cycles of hand-over, the list of N words is valid from the (130 + 4N)th ``core_clk`` edge after the edge that takes the last word, and a walk in the same job has its first operand request sampled with ``op_req_valid`` high at the (137 + 4N)th.

The SRAM entries hold these fields:

==========  ============================  ============================
Bits        Descriptor SRAM (by slot)     Transpose SRAM (by arrival)
==========  ============================  ============================
31:24       0                             slot
21:16       expert                        expert
15:0        token block                   token block
==========  ============================  ============================

The walker reads one list entry per cycle into its 16-entry queue, with the read data one cycle after the read.
The row walk takes the expert of slot k and the column walk the slot of arrival k, and the block's operand base is ``OPBASE + entry * 512``.
The base's upper part is formed once per block, and a copy with a carry from the low nine bits follows one cycle later, so a beat address needs only a nine-bit add and a select.

Configuration crossing
----------------------

A start crosses as a toggle of the fabric's request bit, with its configuration held in fabric registers until the core answers.
The core takes a start only while it is idle, and captures the held configuration in the same cycle as it toggles its acknowledge.
A fabric reset blanks ``STATUS.BUSY`` while the core may still run a job, so the slave refuses every start from the reset until ``STATUS`` shows the core again, with the first snapshot applied after the reset (one taken during the reset, or shortly before it, counts).
Without that rule a start written in this window would wait in the bridge and run after the job.

The fabric requests a status snapshot again as soon as the previous one has arrived.
One round trip takes the request through two core registers, one core cycle to hold the word, and the acknowledge through two fabric registers, about six fabric cycles in all, so ``STATUS`` follows the core within three round trips (about 20 fabric cycles) even when a start discards one word.
The held word carries the core's start acknowledge, and the fabric applies it only when that matches its own request bit and no start has been accepted since the word was requested.
The second rule protects the one-bit toggle, which two starts within one round trip would bring back to the value of a word taken before either of them.
The refusal after a fabric reset already keeps starts that far apart, so the rule is a second guard.

