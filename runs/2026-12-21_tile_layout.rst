Tile layout at PE_COLS = 5
==========================

Run: ``make -f flow/gemm_tile/tile.mk tile-all tile-equiv`` on the RTL of commit ``f7bea8e`` (``PE_COLS`` = 5, ``SUM_STAGES`` = 2), with the power grid of ``runs/2026-12-21_tile_power_grid.rst``, 8 threads.
Synthesis took 20 s and the layout, views and GDS about 2.5 minutes.
Sign-off ran ``--only timing,layout,decks`` and then ``--only power,ir`` on the final DEF and GDS, from a scratch configuration that adds both modes, the scan ports as inserted, the tile's port budgets and the engine's bench.

The core was sized at 58% of the netlist's area with every flop counted as its scan twin, 58.374 x 58.590 um inside a margin of 0.54 um, so the die is 59.454 x 59.670 um.
That is smaller than the plan's 72 um, because the tile has about 16,500 cells against the 28,000 planned.
Both chains hold 908 flops on ``core_clk`` and run from ``scan_in`` on the north edge to ``scan_out`` straight below it.
The floorplan check passed after placement and again on the final database::

    check_floorplan: utilization 63.4%, 16472 cells, 4.7% SLVT; chains 908 and 908 flops long
    check_floorplan: PASS

==============  ========  =======  =========  ========  ======  =========================
Stage           WNS (ps)  TNS      Hold (ps)  Overflow  DRC     Cells, area
==============  ========  =======  =========  ========  ======  =========================
synthesis       +2 (est)                                        14,453, 1,851 um2
floorplan       +82.0     0        -33.8                        core 3,420 um2 at 58.0%
placement       +77.6     0        -16.5                        15,156, 59.7%
clock tree      +50.2     0        +10.0                        after repair
global route    +50.2     0        +10.0      0                 63.9%
detailed route                                          0       54,043 um of wire
final           +52.4     0        +9.8                 0       16,472, die 3,548 um2
sign-off        +65.0     0        +9.6                 0       16,472, 2,168 um2 of cells
==============  ========  =======  =========  ========  ======  =========================

Setup is worst at the slow corner in stage N (``align_big_frac`` to ``sum_out``), and hold at the fast corner.
The flow's figures before the tree use ideal clocks, and its hold figures before the tree include the scan hops that the repair after the tree mends.
That repair found 777 hold misses and inserted 1,268 buffers, nearly all between a flop's QN and the next flop's SI, which is in line with the 800 buffers for 2,900 flops met elsewhere on this kit.
SLVT cells are 4.7% of the final netlist (9.1% after synthesis, as the repair swapped many back to LVT).

The tree has 103 buffers for 1,816 flops and 51 clock gates.
Sign-off read a mean insertion delay of 146 ps at SS (85 ps at FF), a skew of 10 ps, 5 ps between the port registers and the mean, and a clock slew of 22 ps.
The slow view gives 312 ps from ``core_clk`` to ``act_out_data[0]`` and a 28 ps setup at ``psum_in[0]``, so the tile's own share of a crossing stays well inside the 0.40 ns that its neighbour allows.

The synthesized netlist and the final one (scan flops, hold buffers and port buffers included, ``scan_en`` at 0, scan outputs removed) are both proved equal to the RTL, in under a minute each (``tools/README.rst`` has the verdict).

Sign-off's power and ir checks ran with the engine's bench (``+test=small``), with this tile standing at ``u_tile_1_1``.
The tile drew 0.58 mW at TT, 0.23 mW of it in the clock tree, and the static drop was 1.87 mV (0.27%) against the limit of 0.5%.
The worst places are the rails under the clock tree's leaf buffers (``clkbuf_leaf_0_core_clk`` at 26.1, 32.7 um), while the average drop is 0.02 mV.

Faults met on the way
---------------------

The checks of our own were each seen to fail on a bad input.
The floorplan check, on a copy of the placed tile with ``psum_out[37]`` moved by 0.48 um and one SI pin of chain 1 cut, stopped the session::

    check_floorplan: FAIL psum_out[37] is not straight below psum_in[37]
    check_floorplan: FAIL chain 1 forks or breaks after 100 flops (0 SI pins, end 0)
    check_floorplan: FAIL 808 scan flops are on no chain
    check_floorplan: FAIL chain lengths 908 100 differ by more than one

The SDC stops with ``signoff is not on PATH`` in the timer when ``signoff`` is missing, and synthesis ends with a code of 2 when it is not given sign-off's folder.

The floorplan check first counted 1,389 of 1,460 SE pins on ``scan_en``, because repair had built part of the enable's tree from ``CKINVDC`` inverters that it did not trace through.
It now follows every buffer and inverter and checks that no SE pin sees the enable inverted.

The RTL moved from 4 to 5 PE columns during the run, and ``pins.tcl`` stopped with 372 pins placed for 437 ports.
It now takes the number of columns from the ``wt_we`` ports and puts the controls, with ``core_clk`` on the centre track, inside the middle column when the count is odd.

Sign-off's lvs once found the GDS far from the DEF, because the views had been rebuilt after a change to ``post_cts.tcl`` while the GDS was not.
The views and the picture now wait for the GDS.

Not checked
-----------

The bench's small test keeps most clock gates shut, so a sustained workload will draw more current in the PEs.
The drop there is set by the leaf buffers, which run in every cycle, so it should grow little, but no busier run was checked.
The chains were not flushed in simulation, and no flat timing of the engine with this tile was run.
