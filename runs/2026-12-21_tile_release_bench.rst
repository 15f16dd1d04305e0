Tile testbench for the release bars
===================================

At a release, sign-off counts only the design's own testbench for coverage and mutants, and the tile's design bench was the engine testbench with the tile at ``dut.u_tile_0_0``.
Alone it caught 13 of the 20 control mutants, one short of the bar of 14 (``runs/2026-12-21_tile_signoff.rst``, section Control mutants).
The survivors were the PE's valid-pipeline enables, whose extra loads never reach an engine port.

We made the tile's own testbench, ``tests/tile/gemm_tile_tb.sv``, the design bench, and rewrote it to play cycle streams that ``model/gen_tile_cases.py`` writes into ``tests/cases/tile`` with the reference model.
The testbench works out from the interface specification when each output is defined, and checks ``act_out_*`` and ``psum_out`` in every cycle (``tests/tile/README.rst``).
Its six runs take 0.17 s together in the simulator.
The workload run is the engine's row walk of the ``workload`` case as tile (1, 0) sees it: 40 blocks of 128 tokens back to back, the next block's operand beats on ``wt_*`` while the other bank streams, at operand latencies of 8 to 40 cycles.
The engine testbench moved to ``[[extra_bench]]``, which sign-off accepts without an instance name, and it still runs for coverage and mutants outside a release.
An ``instance`` key there is refused (``unknown setting extra_bench[].instance``).

Run: ``signoff run signoff/gemm_tile.toml --release -j 4 --out build/bench-tile/release`` on the routed tile in ``build/gemm_tile``.
A release refuses ``--only``, so the whole sign-off ran.

.. code-block:: text

   PASS  bench        9 of 9 items passed, 356 s
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  gatesim      12 of 12 items passed, 417 s
   PASS  mutants      2 of 2 items passed, 574 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   ERROR power        0 of 1 items passed, 59 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload, ...
   FAIL  record       12 of 14 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_cycles
           fail measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL gemm_tile (not signed off): 25 passed; failed: power, ir, record

The power and ir checks failed because the configuration's ``[power]`` section still named the engine testbench's run ``test=workload_row``.
With it set to ``test=workload``, ``--only power,ir --out build/bench-tile/power`` passed:

.. code-block:: text

   PASS  power        3 of 3 items passed, 73 s
           pass total: 6.628 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 80 s
           pass drop/VSS: 0.33729 % (at most 0.5), 2.36 mV at clkbuf_leaf_3_core_clk (26.298, 23.76)

``--only gatesim --out build/bench-tile/gatesim`` passed too, with all six runs on the synthesized and the final netlist from three random starts and from all ones (12 of 12 items, 47 s).

The engine testbench's figures are those of the second whole run in ``runs/2026-12-21_tile_signoff.rst``, as sign-off noted them for the design bench alone.

===============================  ====================  ====================
Design bench alone               Engine testbench      Tile testbench
===============================  ====================  ====================
Mutants, all (bar 26 of 30)      26 of 30              28 of 30
Mutants, control (bar 14 of 20)  13 of 20              17 of 20
Lines (bar 90%)                  96.04%                96.04%
Branches (bar 90%)               98.11%                98.11%
Tile power on the workload run   5.27 mW, tile (0, 0)  6.63 mW, tile (1, 0)
Runs                             5                     6, 0.17 s together
===============================  ====================  ====================

The power is 26% higher than the engine testbench's figure, and the two runs measure different tiles.
Tile (0, 0) adds its products to a constant +0.0, while the workload run feeds the running sums of rows 0 and 1 into ``psum_in``, as 12 of the 16 tiles see them.
We did not run the new workload as tile (0, 0), so how much of the difference comes from ``psum_in`` is not known.

Survivors
---------

Two datapath mutants survive: an LZA group count in ``rtl/leading_zeros.sv:30`` (survivor 0) and a window compare of the alignment shift in ``rtl/pe.sv:210`` (survivor 24).
The engine testbench misses both too, and the operands aimed at cancellation and at exponent differences of -40 to +60 did not reach them.

The three control survivors (92, 95 and 100) set a row 0 valid bit during ``tile_rst``, so row 0's sum stage loads once more than it should.
That sum leaves the tile only through a row 1 beat whose row 0 beat was dropped, and the interface specification states that such a beat gives sums that are not defined.
A chip team cannot rely on those sums either, since the engine drops both rows of a token in a core reset and never marks such a sum valid on the south port.
We therefore left the specification as it is, and the three stay as survivors.

Checks that failed or did not run
---------------------------------

The record check fails until ``runs/signoff.csv`` is written again with ``--record``, because ``bench_cycles`` is new and ``power_mw`` moved from 5.27 to 6.63 mW.
``bench_mac_utilization_pct`` now comes from the tile's workload run (99.42%, against 98.31% for the engine walk) and means the tile's share of cycles with a sum, from its first weight write to its last load.
The engine has not been signed off again with the new tile power, so its ir check has not yet seen 16 tiles at 6.63 mW.
``make ci`` was not run as a whole, because its two levels take 7 threads each.
Its tile half, ``--only lock,design,bench,coverage,mutants -j 4 --out build/bench-tile/function`` with the engine testbench as the extra bench, passed in 151 s, on the streams before the exact cancellations were added.

The testbench fails on bad input.
With one bit of an expected sum flipped in a copy of ``arith.hex``, the run ``+test=arith +cases=COPY`` printed ``ERROR cycle 34: psum_out column 0 is 7fc00000, expected 7fc00001`` and ``BENCH FAIL 1 errors``.
A copy of ``reset.hex`` with its last line cut off ended with ``BENCH FAIL ... does not end after 1195 cycles``.
