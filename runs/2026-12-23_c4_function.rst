Derivative gemm_engine_c4: function groups and better tests
===========================================================

These runs check the four-column derivative's function before its layout is signed off: the engine testbench in the make targets, the fault copy with ``START_REFUSED`` stuck at 0, and sign-off's groups lock, design, bench, coverage and mutants on ``gemm_tile_c4`` and ``gemm_engine_c4``.
They ran on the working tree at commit f78228a, after the model change that keeps the released share of tokens in the tile's reset stream at four columns, with at most 6 threads.
The configurations name netlists and DEF under ``[files]`` that the function groups do not read, and sign-off did not ask for them.

The first sign-off runs passed at the bars but left three survivors in the tile and six in the engine.
Three of them were gaps in the tests of the PE's rounding, and we added a directed test to each of the derivative's bench patches, which catches all three.
We take the other six to be equivalent at the ports, or visible only in outputs that the specification leaves undefined.
The RTL did not change.

Engine testbench and the stuck flag
-----------------------------------

``make model-test`` passed 109 tests in 30 s, among them the check that the released vectors are up to date and the four-column stream tests of the tile.
``make c4-sources c4-cases`` then wrote the derivative's sources and vectors, and ``make c4-bench`` passed all 12 runs:

.. code-block:: text

   workload_row: mac_utilization_pct 98.39
   workload_col: mac_utilization_pct 98.39

``make c4-stuck-refused`` built the testbench on a copy whose ``start_refused_q`` is loaded with 0, and six runs failed:

.. code-block:: text

   c4-stuck-refused: caught, 6 of 12 runs failed

The failing runs were ``core_reset`` (9 errors), ``fabric_reset`` (60), ``reset_outstanding`` (30), ``errors`` (2020), ``ahb`` (72) and ``stray`` (98).
The two workload runs, both ``random`` runs, ``latency`` and ``small`` passed, as they never see a refused start.
Both targets were run again after the bench patch changed (below), with the same results.

First sign-off runs
-------------------

Run: ``signoff run signoff/gemm_tile_c4.toml -j 6 --only lock,design,bench,coverage,mutants --out build/fn/gemm_tile_c4``, then the same on ``signoff/gemm_engine_c4.toml`` into ``build/fn/gemm_engine_c4``.
Both passed every item of the five groups, the tile's mutants in 145 s and the engine's in 594 s.
The survivors, as sign-off named them:

.. code-block:: text

   gemm_tile_c4
   survivor 0 (all): leading_zeros.sv:30: g_row[1].g_col[1].u_pe.u_lza.u_count.g_group[1].bits[1] stuck at 1
   survivor 19 (all): pe.sv:210: g_row[0].g_col[3].u_pe.shift[3] stuck at 0 in 'shift > 5'(j + 2)'
   survivor 92 (control): pe.sv:119: bit 0 of a constant inverted in 'product_valid <= 1'b0;'

   gemm_engine_c4
   survivor 0 (all): cdc_bridge.sv:98: u_cdc_bridge.held_walk_q inverted
   survivor 2 (all): pe.sv:391: u_tile_1_0.g_row[1].g_col[1].u_pe.overflow stuck at 0
   survivor 8 (all): leading_zeros.sv:30: ': bits[1] ? 2'd2' inverted, in the logic of u_tile_1_3.g_row[0].g_col[0].u_pe.u_lza.u_count.group_count
   survivor 9 (all): gemm_engine.sv:66: core_reset_n stuck at 1 in '!core_reset_n', in the logic of tile_rst_q
   survivor 91 (control): cdc_bridge.sv:99: u_cdc_bridge.u_core_reset_sync.stable stuck at 1 in 'if (core_in_reset) begin'
   survivor 101 (control): act_ingress.sv:140: u_act_ingress.rst_n stuck at 1 in '!rst_n', in the logic of u_act_ingress.bank_q

The engine's 26 of 30 was exactly at the bar.
Survivors 0, 9, 91 and 101 and the leading-zero count are the five of releases 1.2 to 1.6 (``runs/2026-12-22_release_1.2.rst``), and survivor 2 is new in the draw at four columns.

Better tests
------------

The tile's proof found survivors 0 and 19 not equivalent, and both sit in rounding corners that the arithmetic stream does not reach.
Survivor 19 drops one bit from the sticky bit at some alignments, which matters only when that bit is the one set bit below the round bit.
Survivor 0 shortens the leading-zero count when the leading one of an exact difference lands in bits 7:4, and the result is then wrong only for a difference that leaves a few units of the last place.

``derivative/tile_bench.patch`` now gives the ``arith`` run a directed tail of 600 tokens after the stream, which the testbench builds and checks itself.
Every PE of one row adds 1.0 x 1.0 to a sum at the edge of rounding while the other row passes its sum on, with 300 sums rotated over the columns:

- 1.0 plus a sum with the round bit set and one more bit further down, for every place of that bit and every alignment where it alone turns a tie into a round-up, and 1.0 less such a sum aligned past the round bit;
- -(1 - m x 2^-24) for m = 2^k and 2^k + 1, whose exact result is m x 2^-24, with the leading one in every place.

Every expected sum is exact or lies just off a tie, so the testbench writes it down without the model, and all 300 equal the reference model's ``pe_step``.
On copies of the RTL with the sticky window cut at bits 0, 12, 17 and 22, or with the group count of survivor 0 in every PE, the run failed, for example ``ERROR cycle 1834: psum_out column 3 is 34e00000, expected 34400000``.

The engine testbench reaches a PE only through a whole column of eight rows, so ``derivative/bench.patch`` adds a directed list of 30 blocks to the ``small`` run, made by the bench as the skewed list of ``errors`` is.
Rows 0 and 1 leave -(1 - m x 2^-24) exactly, one of rows 2 to 7 adds 1.0, and every south sum is m x 2^-24, with m from 2^0 to 2^22 and 2^j + 1 for j = 1 to 7.
Row 0 starts from +0.0 and cannot cancel, so rows 0 and 1 are left to the tile's own testbench.
The ``small`` run now takes 0.3 s, and all twelve runs 9.7 s in sign-off's simulator.

Second sign-off runs
--------------------

The same two commands, after ``make c4-sources c4-cases`` with the new patches:

.. code-block:: text

   gemm_tile_c4    PASS  mutants  2 of 2 items passed, 142 s
                   pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
                   pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   gemm_engine_c4  PASS  mutants  2 of 2 items passed, 614 s
                   pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
                   pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Tile survivors 0 and 19 were caught by ``test=arith`` and engine survivor 8 by ``test=small``.
At a release only the design's own testbench counts, and the tile's alone caught 30 of 30 and 19 of 20.

=====================================  ==================  ==================  ==================  ==================
Figure (bar)                           tile, first         tile, second        engine, first       engine, second
=====================================  ==================  ==================  ==================  ==================
Bench items                            9 of 9              9 of 9              16 of 16            16 of 16
Lines (90%)                            96.04%, 97 of 101   96.04%, 97 of 101   99.17%, 716 of 722  99.17%, 716 of 722
Branches (90%)                         98.11%, 52 of 53    98.11%, 52 of 53    99.44%, 355 of 357  99.44%, 355 of 357
Mutants, all (26 of 30)                28 of 30            30 of 30            26 of 30            27 of 30
Mutants, control (14 of 20)            19 of 20            19 of 20            18 of 20            18 of 20
MAC utilization, workload              99.49%              99.49%              98.39%              98.39%
=====================================  ==================  ==================  ==================  ==================

The engine's figures match release 1.6's (99.17%, 99.44%, 27 of 30, 18 of 20), and the tile's lines and branches match release 1.5's tile, which caught 28 of 30 and 17 of 20.
The limits of both levels tighten none of these bars.

Survivors left
--------------

We take the six that are left to be equivalent at the ports, or to differ only where the interface specification leaves an output undefined.
Sign-off's proofs did not finish on the engine, so this is our reasoning and not a proof.

- Tile 92 (``pe.sv:119``) sets row 0's product valid bit during ``tile_rst`` in PE (0, 3), so row 0's sum register loads once after the reset falls.
  A kept token overwrites it before row 1 reads it, and only a row 1 beat alone shows it, whose sums the specification leaves undefined.
  The released tile kept three survivors of this kind for the same reason (``runs/2026-12-21_tile_release_bench.rst``).
- Engine 2 (``pe.sv:391``) is in the case arm for a rounding carry without the one-place correction, which no sum reaches.
  A sum with a carry out of the adder is at most 4 - 2^-22, with its round bit clear, and a difference ends below its larger operand, so a rounding carry comes only after the correction.
  The same arm is the one line and branch that coverage misses at both levels.
- Engine 0 and 91 (``cdc_bridge.sv:98`` and ``99``) change the value of a held configuration bit after a core reset.
  The core reads the held bits only when the start toggle changes, and every such change loads them at the same fabric edge, so the reset value never reaches the core.
- Engine 9 (``gemm_engine.sv:66``) keeps the tiles out of reset.
  The beats already in the array finish within the 64-cycle core reset and change only ``south_psum_data`` while ``south_psum_valid`` is 0, which the specification does not define.
- Engine 101 (``act_ingress.sv:140``) keeps the west bank bit through a core reset.
  Every walk start clears it, and a waiting west beat leaves only after a walk has started.

Commands
--------

.. code-block:: sh

   make model-test
   make c4-sources c4-cases
   make c4-bench
   make c4-stuck-refused
   signoff run signoff/gemm_tile_c4.toml -j 6 --only lock,design,bench,coverage,mutants --out build/fn/gemm_tile_c4
   signoff run signoff/gemm_engine_c4.toml -j 6 --only lock,design,bench,coverage,mutants --out build/fn/gemm_engine_c4

The second round repeated all of them except ``make model-test``, with the new bench patches.

Not run or weak
---------------

- The four-state simulator (``make c4-bench-four-state``) has not seen the new tail or the directed list. Sign-off's gate-level runs did, in the whole sign-off runs of both levels after these patches (``runs/2026-12-23_c4_first_pass.rst``), and passed.
- The engine's directed list aims at rows 2 to 7 only, and the tile's cancellations start from 1.0, so a count error that only a large exponent difference shows would still pass.
- The six survivors rest on the reasoning above. Tile 92 does change ``psum_out`` after a lone row 1 beat, which no test based on the specification can check.
- The mutant copies used to try the new tests were scratch copies with the fault in every PE, not sign-off's single mutants, which the second runs caught in turn.
