Engine scan port nets and timing views
======================================

Run: ``make -f flow/gemm_engine/engine.mk engine-views`` with ``ENGINE_BUILD=build/engine-fix``, from synthesis to the hand-off views, on the RTL and flow of 4709e34 with the changes below, the tile's views as published at 07:17, and 8 threads.
The project's checks then ran from ``tools/checks.mk`` with ``CHECKS_ENGINE_DIR``, ``CHECKS_ENGINE_LIB_slow``, ``CHECKS_ENGINE_LIB_fast`` and ``CHECKS_ENGINE_SYNTH`` pointed at that build.
The figures before the fix come from the first engine layout, which is still in ``build/gemm_engine``.

Scan output nets
----------------

The RTL drives ``scan_out[k]`` from the scan output of the last tile of chain k, so the net between them carries the port's name.
``scan_chains.tcl`` moves the port to the last flop of the engine's slice and leaves that net on the tile pin and the slice's first flop, still named ``scan_out[k]``.
The netlist writer then gave the port an ``assign`` from its new net, sign-off's structure check read the port and the old net as one, and the SPEF named a net that the netlist no longer had:

.. code-block:: text

   fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   flat_timing func/slow: FAIL, .../6_final.spef: 32 pins of its nets are not on those nets in the netlist,
   such as u_tile_3_0 not connected to net net1210.

The old net is now renamed ``scan_tiles_k`` as the port leaves it, and the stitch stops if any net other than a port's own carries a port's name.
In the final DEF and Verilog no net is named after a port except the port's own, and the netlist has no ``assign`` left.

Timing views
------------

``check-models`` compares each input and output of the engine's Liberty views with the routed netlist and SPEF under the same SDC.
With the SPEF check set aside on the old layout, it found three faults in the views:

.. code-block:: text

   in core_rst_n setup           routed  1249.6  view  1555.4  diff  305.8
   in scan_en setup              routed   577.4  view   642.4  diff   65.0
   in {ahb_hwdata[12]} hold      routed    26.1  view    15.1  diff  -11.0

The view of an input counts its setup from the clock's latency inside the engine.
core_rst_n is bounded by ``set_max_delay -ignore_clock_latency`` instead, so the view granted it the 306 ps (SS) or 186 ps (FF) of core_clk latency at the reset synchronizer.
scan_en has an input delay on core_clk alone, as the flow trial left it.
Its paths into the fabric_clk flops are a crossing, bounded the same way, and the view granted them the 65 ps of fabric_clk latency.
The view format can hold both bounds, since a setup arc without the latency is exact under such a bound and pessimistic under a clocked one.
``views.tcl`` therefore finds the worst bounded path from each input into each clock and replaces that setup table with the path's delay and check.
The table keeps its dependence on the input's slew but not on the clock's, since the bound does not follow the engine's latency.
On this layout the arcs rose by 293 ps for core_rst_n and 66 ps for scan_en at SS, and by 178 ps and 41 ps at FF.

The hold misfits came from the router's timer, which treats the inputs of one gate that share a net as switching together.
OpenSTA, which the checks and sign-off use, times them one at a time.
On the ahb_hwdata[12] path the gate ``_22965_`` (AO32x1) takes 30.6 ps in OpenSTA and 19.7 ps in the router.
This moved 12 input hold arcs by 10.1 to 11.0 ps and the fabric inputs' setup by 5 to 7 ps, all on the pessimistic side.
The views are now written with the router timing such inputs one at a time, a setting that stands in the tools folder and that ``engine.mk`` passes as ``ENGINE_VIEW_TIMING``.
Derates and parasitics were already the routed timing's, because the views' session reads the same SDC and SPEF, and its arcs agree with OpenSTA within 1 ps once gates are timed alike.

Results
-------

===============  =========  ======  =========  ========  ===  ======  =========
Stage            WNS SS     TNS SS  Hold FF    Overflow  DRC  Cells   Cell area
===============  =========  ======  =========  ========  ===  ======  =========
placement        +180.1 ps  0       -3.0 ps                   22,073  3,515 um2
clock tree       +101.1 ps  0       +10.1 ps                  23,838  3,694 um2
global route     +120.2 ps  0       +10.0 ps   0              27,021  3,927 um2
routed           +120.7 ps  0       +9.2 ps    0         0    27,021  3,927 um2
===============  =========  ======  =========  ========  ===  ======  =========

These are the router's own figures, at placement and global route on estimated parasitics.
Synthesis gave 16,202 cells with 5,915 registers, against 16,195 and 5,914 in the first layout, because the RTL has changed since.
The fixes themselves moved no cell: the same flow on the earlier RTL gave the first layout's figures to the picosecond.

==============================  ==============================  =============================
Check                           Before                          After
==============================  ==============================  =============================
check-scan, engine and tile     pass                            pass
check-flat-timing, 4 runs       fail, the SPEF does not fit     pass
check-clock-latency, SS and FF  fail, the SPEF does not fit     pass
check-models engine SS          305.8 ps, 14 paths over 10 ps   pass, worst -0.9 ps
check-models engine FF          186.1 ps, 2 paths over 10 ps    pass, worst -0.6 ps
check-models tile SS and FF     pass                            pass
check-vt                        pass, engine 1.9% SLVT          pass, engine 1.4% SLVT
==============================  ==============================  =============================

The models' figures before the fix were read with the SPEF check set aside, since the SPEF did not fit the old netlist.
The flat timing and latency checks read:

.. code-block:: text

   flat_timing func/slow: PASS, setup 58.7 ps, hold 26.9 ps
   flat_timing func/fast: PASS, setup 232.9 ps, hold 9.2 ps, tile-to-tile hold 56.8 ps (u_tile_0_1 to u_tile_1_1)
   flat_timing shift/slow: PASS, setup 892.5 ps, hold 26.9 ps
   flat_timing shift/fast: PASS, setup 1058.1 ps, hold 9.2 ps, tile-to-tile hold 78.3 ps (u_tile_2_0 to u_tile_2_1)
   clock_latency slow: PASS, core_clk 34754 registers, latency 330.9 to 373.8 ps, skew 42.9 ps; ... tile clock pins spread 9.0 ps
   clock_latency fast: PASS, core_clk 34754 registers, latency 191.8 to 223.2 ps, skew 31.3 ps; ... tile clock pins spread 12.2 ps

The worst flat setup path lies inside a tile (``u_pe.align_sub`` to ``u_pe.sum_out[26]``), so it is the tile's own margin.

Open and unchecked
------------------

Sign-off did not run on this layout, so its structure check is inferred from the DEF and netlist.
Its unread inputs ``ahb_htrans[0]`` and ``asg_data[30:22]`` have no load in the final netlist, as the design intends.
scan_en keeps a hold arc to fabric_clk in the views, which a top with the same SDC never checks.
