Whole sign-off of the engine
============================

Run: ``signoff run signoff/gemm_engine.toml -j 8 --record`` on the engine rebuilt from the frozen RTL (f2c0970) with the renamed scan nets, the corrected views and the new grid, after the tile's own run had passed on the same RTL and GDS.
The flow and configuration are those of commit 581540a.
It took 28 minutes and ended SIGNOFF PASS.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  parasitics   3 of 3 items passed, 77 s
   PASS  electrical   13 of 13 items passed, 77 s
   PASS  corners      11 of 11 items passed, 78 s
   PASS  slack        42 of 42 items passed, 82 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  crossings    7 of 7 items passed, 95 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  bench        16 of 16 items passed, 218 s
   PASS  exceptions   3 of 3 items passed, 249 s
   PASS  clocks       16 of 16 items passed, 249 s
   PASS  constrained  19 of 19 items passed, 249 s
   PASS  sdc          21 of 21 items passed, 253 s
   PASS  rtl          6 of 6 items passed, 278 s
   PASS  macros       11 of 11 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  routing      6 of 6 items passed, 304 s
   PASS  power        4 of 4 items passed, 312 s
   PASS  gatesim      24 of 24 items passed, 376 s
   PASS  lvs          7 of 7 items passed, 382 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 1670 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_mac_utilization_pct=98.31 synth_cells=16184 die_area_um2=96037 core_area_um2=95439 cell_area_um2=4011.5 wire_length_um=2.2731e+05 power_mw=104.74 period_ns=1.25 setup_slack_ns=0.12394 hold_slack_ns=0.009294 timed_endpoints=31802 exceptions=7 excepted_endpoints=264 max_delays_ns=1.25
   SIGNOFF PASS gemm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Three earlier runs decided the fixes in the records beside this one.
The first failed structure and flat timing on the stitched scan nets (``2026-12-21_engine_scan_nets_and_views.rst``), crossings on entries that named the synchronizers instead of the toggles, rtl on the sixteen tile reset inputs, ir at 30% and drc on 467 M7 width markers (``2026-12-21_engine_power_grid.rst``).
The second passed everything but levels, because it started while the tile's own run was still writing its report.

==========================  ==============  ==============
Figure                      First run       This run
==========================  ==============  ==============
setup slack, SS             +88.2 ps        +123.9 ps
hold slack, FF              +9.0 ps         +9.3 ps
static drop, worst net      31.27%          2.12% (14.8 mV)
clock latency, engine own   360 ps          352.8 ps
clock skew, engine own      24.7 ps         25.7 ps
placed cells                28,041          28,027
power, workload             104.8 mW        104.7 mW (91.9 mW in the tiles and SRAMs)
==========================  ==============  ==============

The SRAMs have only a typical view, so their paths carry a 10% derate and their figures are estimates.
The flat checks of the project on the same layouts read 58.4 ps of setup and 9.4 ps of hold (63.1 ps between tiles), 365.7 ps of insertion delay and 32.7 ps of skew from the ``core_clk`` pin to every register, tiles included, and views within 0.9 ps of routed timing.
