Derivative gemm_engine_c4: first full pass
==========================================

Both derivative levels went from RTL to GDS with the released flow scripts and settings, on the outlines of the trial synthesis (``runs/2026-12-23_c4_trial_synthesis.rst``).
The runs were ``make c4-tile-all`` and then ``make c4-engine-views c4-engine-picture``, 8 threads, on an empty build folder at commit f78228a.
The tile took about two minutes and the engine, with its synthesis, about six.
Sign-off then ran whole on both configurations, the tile first, since the engine's ``[[macro]]`` entry reads the tile's views and its sign-off report.
Neither level needed a fix, so this pass is also the first clean one.

Layout
------

The tile keeps the released floorplan: pins west and east on M4, north and south on M5, each output at its input partner's offset, ``core_clk`` at the north centre and the supply pins on M6.
Its two scan chains hold 730 flops each, and its 24 spare clusters (312 cells, 33.9 um2) reach every register within 11.7 um.
The engine follows ``plan.tcl`` from the tile's LEF, with the released north strip, the forward path in the middle horizontal channel and the weight slices on M7 over the tiles (``doc/images/gemm_engine_c4.png``).
It has nine scan chains (eight core chains and one fabric chain, 28,927 registers with the tiles' own) and 32 spare clusters (704 cells, 82.1 um2), whose reach is 44.5 um at most against the engine's 50 um.
The 16 tile clock pins sit on one level of the tree, within 8.3 ps of each other at SS.

=====================================  ===================  ===================
Figure                                 gemm_tile_c4         gemm_engine_c4
=====================================  ===================  ===================
cells after synthesis                  11,482               15,343 (own)
cells after routing, no fill           13,484               23,493 (own)
die (um)                               53.190 x 53.460      262.656 x 308.880
die area (um2)                         2,843.5              81,129.2
cell area, own (um2)                   1,719.7              3,598.2
placed setup, SS (ps)                  +41.0                +188.8
placed hold, FF (ps), before repair    +3.5                 -13.3
routed setup, SS (ps)                  +32.1                +168.8
routed hold, SS / FF (ps)              +12.5 / +3.5         +16.4 / +2.5
power at the workload, TT (mW)         5.153                101.5
static drop VDD / VSS                  0.27% / 0.27%        1.71% / 1.77%
clock skew / port skew, SS (ps)        9.2 / 4.5            19.8 / 8.8
=====================================  ===================  ===================

Placed figures are from ``make c4-tile-worst-paths`` and ``make c4-engine-worst-paths`` (placement parasitics, ideal clocks, OCV and uncertainty), routed figures from the two sign-off runs, with extracted parasitics.
The engine's static drop above is at the derivative's own bump phases, from the second run below; the first run, at the released phases, read 1.64% and 1.50%.

Worst paths
-----------

At placement the tile's worst setup path runs inside a PE, from the aligner's ``align_small`` register through the adder into ``sum_out``, with 41.0 ps to spare, as in the released tile.
The engine's runs from the ``op_req_ready`` input, with its 0.4 ns budget, through the operand port's address increment into ``out_addr_q``, with 188.8 ps.
No path in either level is long for its clock: the fabric's worst (AHB address into ``hrdata_q``) keeps 453 ps of its 2 ns.
The engine's placed hold misses (13.3 ps at FF, 61 ps in total) are into the write-data pins of the second list memory (``u_trans_sram``), whose typical-only view asks 58 ps of hold, and the flow's hold repair after the clock tree removes them.

.. code-block:: text

   tile    setup/func/SS  0.032092 ns, g_row[1].g_col[2].u_pe.align_small[0] to g_row[1].g_col[2].u_pe.sum_out[23]/D
   tile    hold/func/FF   0.003523 ns, wt_data[21] to g_row[1].g_col[2].u_pe.bank0[5]/D
   engine  setup/func/SS  0.16879 ns, op_req_ready to u_operand_port.out_addr_q[32]/D
   engine  hold/func/FF   0.002452 ns, u_act_skew.g_row[3].g_delay.line_q[6][6] to u_act_skew.g_row[3].g_delay.line_q[6][7]/SI

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gemm_tile_c4: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS gemm_engine_c4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The runs were ``signoff run signoff/gemm_tile_c4.toml -j 4 --record`` (9 minutes) and ``signoff run signoff/gemm_engine_c4.toml -j 6 --record`` (40 minutes), without the release bars, in ``build/signoff/gemm_tile_c4`` and ``build/signoff/gemm_engine_c4``.
The record check has nothing to compare yet, so both runs wrote their first rows to ``runs/signoff.csv``.
The engine's ``levels`` check read the tile's report as PASS, and ``goals`` held the workload at 98.39% of the peak rate against 90%.
The engine's DRC deck ran on 168 of its 837 windows, as sign-off samples a die of this size.

Both levels ran whole again on the same layouts once the derivative's bench patches had their directed tests (``runs/2026-12-23_c4_function.rst``) and the engine had its own bump phases (``runs/2026-12-23_c4_bump_phases.rst``): ``signoff run signoff/gemm_engine_c4.toml -j 8 --record`` (23 minutes) and ``signoff run signoff/gemm_tile_c4.toml -j 6 --record``, into the same folders, and those are the runs that ``runs/signoff.csv`` now holds.
Both passed again with the same check counts.
Only the drop and the mutants moved:

.. code-block:: text

   SIGNOFF PASS gemm_engine_c4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gemm_tile_c4: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   engine  drop/VDD: 1.7057 % (at most 2.5), 11.9 mV at clkbuf_leaf_73_core_clk (3.564, 104.49)
   engine  drop/VSS: 1.7677 % (at most 2.5), 12.4 mV at u_desc_sram.u_macro (6.628, 284.064)
   engine  mutants all 27 of 30, control 18 of 20 (first run 26 of 30, 18 of 20)
   tile    mutants all 30 of 30, control 19 of 20 (first run 28 of 30, 19 of 20)

Own checks
----------

``make DERIVATIVE=c4 own-checks CHECKS_OUT=build/c4/checks`` ran every project check on the engine with its 16 routed tiles, and ``make c4-tile-check c4-engine-check`` the floorplan and pin checks.
Every one passed.

.. code-block:: text

   vt_share: PASS, SLVT share tile 3.9%, engine own 1.8%, whole 3.7% (limit 28%)
   scan_shift: PASS, 2 chains, 64 bits through each
   scan_shift: PASS, 9 chains, 64 bits through each
   xcheck: PASS, 7 control outputs known in 400 core and 290 fabric cycles
   spare_inventory: PASS gemm_tile_c4
   spare_inventory: PASS gemm_engine_c4
   clock_latency slow: PASS, core_clk 29165 registers, latency 326.6 to 351.3 ps, mean 338.1 ps, skew 24.7 ps; ... tile clock pins spread 8.3 ps
   clock_latency fast: PASS, core_clk 29165 registers, latency 190.5 to 211.8 ps, mean 201.8 ps, skew 21.3 ps; ... tile clock pins spread 7.8 ps
   flat_timing func/slow: PASS, setup 26.4 ps, hold 17.8 ps
   flat_timing func/fast: PASS, setup 263.1 ps, hold 3.0 ps, tile-to-tile hold 37.1 ps (u_tile_1_1 to u_tile_2_1)
   flat_timing shift/slow: PASS, setup 897.3 ps, hold 17.8 ps
   flat_timing shift/fast: PASS, setup 1062.8 ps, hold 3.0 ps, tile-to-tile hold 55.6 ps (u_tile_2_0 to u_tile_2_1)
   abutment: PASS at slow ... a to b setup +400.9, hold +241.2; b to a setup +269.9, hold +331.7 (131 pairs)
   abutment: PASS at fast ... a to b setup +777.4, hold +126.4; b to a setup +696.0, hold +182.7 (131 pairs)
   check_floorplan: PASS (tile: 58.0% of the core, chains 730 and 730, 24 spare flops off them)
   131 pin pairs and 16 tiles checked, 0 faults

The Liberty views of both levels stay within 0.9 ps of routed timing at SS, TT and FF (``model_vs_routed``).
Equivalence with the RTL (``make c4-tile-equiv c4-tile-equiv-place c4-engine-equiv``) gave EQUIVALENT for the tile's synthesized, placed and routed netlists and the routed engine.

Failing checks
--------------

None, at either level, in sign-off or in the own checks.
The items that part 2 must still settle are margins and open points rather than failures:

- Hold at FF is thin at both levels (+3.5 ps tile, +2.5 ps engine), as in the released design.
- The tile and engine mutants leave survivors (``runs/2026-12-23_c4_function.rst``).
- The outline goals are not yet in the locked limits, so sign-off's ``goals`` check judged the workload figure alone.

Not run
-------

The release bars (``--release``) were not applied, since this pass is no release.
No hand-off view checks (``make handoff-check``) ran on the derivative, whose views have no committed manifest yet.
The 900 MHz grade does not exist for the derivative and was not run.
