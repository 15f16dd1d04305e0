First whole sign-off of the tile
================================

Run: ``signoff run signoff/gemm_tile.toml -j 8 --record`` on the tile layout of ``runs/2026-12-21_tile_layout.rst`` (PE_COLS = 5), at commit 0617504.
It took about 8 minutes and ended SIGNOFF FAIL on one item, the control mutants.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 8 s
   PASS  grid         7 of 7 items passed, 8 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  lvs          7 of 7 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 59 s
   PASS  electrical   13 of 13 items passed, 59 s
   PASS  equiv        5 of 5 items passed, 60 s
   PASS  slack        30 of 30 items passed, 60 s
   PASS  corners      11 of 11 items passed, 61 s
   PASS  routing      6 of 6 items passed, 70 s
   PASS  crossings    2 of 2 items passed, 74 s
   PASS  exceptions   3 of 3 items passed, 152 s
   PASS  clocks       10 of 10 items passed, 152 s
   PASS  constrained  19 of 19 items passed, 152 s
   PASS  sdc          20 of 20 items passed, 153 s
   PASS  bench        8 of 8 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  drc          3 of 3 items passed, 386 s
   PASS  gatesim      10 of 10 items passed, 396 s
   PASS  power        3 of 3 items passed, 411 s
   PASS  ir           2 of 2 items passed, 417 s
   FAIL  mutants      1 of 2 items passed, 432 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); see build/signoff/gemm_tile/mutants/mutants.csv
   PASS  rtl          6 of 6 items passed, 462 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_mac_utilization_pct=98.31 synth_cells=14453 die_area_um2=3547.6 core_area_um2=3420.1 cell_area_um2=2167.9 wire_length_um=54043 power_mw=5.2724 period_ns=1.25 setup_slack_ns=0.06496 hold_slack_ns=0.009622 timed_endpoints=7762 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL gemm_tile (not signed off): 25 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first attempt failed every check that builds the testbench, because the tile's configuration had no ``[[macro]]`` entry for the SRAM that the engine around the tile holds.
With the entry added, the testbench, coverage, gate-level simulation, power and IR checks passed (power 5.27 mW on the row-order workload).

Control mutants
---------------

13 of 20 control mutants were caught, one short of the bar of 14.
All seven survivors sit in the PE's valid pipeline, which only enables the stage registers:

.. code-block:: text

   rtl/pe.sv:119: bit 0 of a constant inverted in 'product_valid <= 1'b0;', in the logic of g_row[0].g_col[3].u_pe.product_valid
   rtl/pe.sv:119: the value after 'product_valid <= 1'b0;' stuck at 1, in the logic of g_row[0].g_col[4].u_pe.product_valid
   rtl/pe.sv:242: g_row[1].g_col[3].u_pe.align_valid stuck at 1
   rtl/pe.sv:244: bit 0 of a constant inverted in 'align_valid <= 1'b0;', in the logic of g_row[1].g_col[2].u_pe.align_valid
   rtl/pe.sv:244: g_row[0].g_col[0].u_pe.rst stuck at 0 as the condition of 'align_valid <= 1'b0;', in the logic of g_row[1].g_col[4].u_pe.align_valid
   rtl/pe.sv:244: bit 0 of a constant inverted in 'align_valid <= 1'b0;', in the logic of g_row[0].g_col[4].u_pe.align_valid
   rtl/pe.sv:117: g_row[1].g_col[0].u_pe.product_valid stuck at 1

A valid bit stuck at 1, or a reset that no longer clears one, makes a stage register load when no beat is present.
Inside the engine's testbench the extra loads never reach a port, so we added a testbench of the tile's own (``tests/tile``), run by sign-off as an extra bench, which checks ``psum_out`` in every cycle.
It catches the four row-1 survivors (96, 98, 99 and 106).
The three left (92, 95 and 100) set a row 0 valid bit for one cycle after a reset, which changes only a sum that the specification leaves undefined.

Second whole run
----------------

The same layout and RTL with the tile bench added, at commit ``069c704``, ended SIGNOFF PASS in 13 minutes at 4 cores:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 8 s
   PASS  placement    4 of 4 items passed, 9 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  lvs          7 of 7 items passed, 51 s
   PASS  equiv        5 of 5 items passed, 59 s
   PASS  crossings    2 of 2 items passed, 105 s
   PASS  routing      6 of 6 items passed, 348 s
   PASS  parasitics   3 of 3 items passed, 478 s
   PASS  electrical   13 of 13 items passed, 478 s
   PASS  slack        30 of 30 items passed, 478 s
   PASS  corners      11 of 11 items passed, 479 s
   PASS  bench        8 of 8 items passed, 486 s
   PASS  power        3 of 3 items passed, 566 s
   PASS  rtl          6 of 6 items passed, 580 s
   PASS  ir           2 of 2 items passed, 602 s
   PASS  coverage     3 of 3 items passed, 613 s
   PASS  exceptions   3 of 3 items passed, 628 s
   PASS  clocks       10 of 10 items passed, 628 s
   PASS  constrained  19 of 19 items passed, 628 s
   PASS  sdc          20 of 20 items passed, 629 s
   PASS  gatesim      10 of 10 items passed, 657 s
   PASS  drc          3 of 3 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 802 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_mac_utilization_pct=98.31 synth_cells=14453 die_area_um2=3547.6 core_area_um2=3420.1 cell_area_um2=2167.9 wire_length_um=54043 power_mw=5.2724 period_ns=1.25 setup_slack_ns=0.06496 hold_slack_ns=0.009622 timed_endpoints=7762 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS gemm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
