Release 1.6 ECO: trials on release 1.5's routed engine
======================================================

These runs took release 1.6's patch from a first binding to a layout that sign-off's ``frozen`` check passes, on the working build of release 1.5 (commit 62677e1's layout, which ``make eco-start`` found equal to ``views/release_1.5/gemm_engine.base``: ``base_digest: PASS gemm_engine, 158767 instances``).
The router ran with 4 to 8 threads, sign-off with 3.

Holding the other nets
----------------------

The first question was how to route only the opened nets, since the router moves neighbouring wires and clock trunks to make way, which release 1.2's ECO showed (14 nets it never opened were changed).
A trial session read the patched database, turned the wiring of every other signal net (28,430 nets, 415,943 shapes) into special wiring of the same shapes, detached the ordinary wiring, routed at M2 to M6, and attached the wiring again.
Global and detailed routing took under two seconds, with no violation.
A comparison of each DEF section's entries with release 1.5's final DEF showed the result:

.. code-block:: text

   SPECIALNETS 2 2 differ: 0 not opened: []
   NETS 28627 28635 differ: 18 not opened: []
   COMPONENTS 158767 158767 differ: 0 not opened: []
   PINS 1220 1220 differ: 0 not opened: []

So the ECO holds the wiring in its own session on the database, which keeps the spare plan and the dont_touch marks that a DEF round trip would lose, and we did not try the scratch session from the DEF.

First ECO run
-------------

``eco/release_1.6/start_refused.tcl`` bound the patch to eight spares of the cluster ``ahbregs``, opened 18 nets and routed them with no violation; timing at both corners of the flow's own extraction stayed as it was:

.. code-block:: text

   before, slow: setup WNS 54.45, TNS 0.00; hold WNS 10.16, TNS 0.00
   before, fast: setup WNS 136.55, TNS 0.00; hold WNS 1.33, TNS 0.00
   cells added 0, removed 0, resized 0, moved 0
   after, slow: setup WNS 54.45, TNS 0.00; hold WNS 10.16, TNS 0.00
   after, fast: setup WNS 136.55, TNS 0.00; hold WNS 1.33, TNS 0.00
   spare_ahbregs_sdfhx1_0/D                 slow  setup   545.21  hold    80.38
   u_ahb_regs.hrdata_q\[0\]$_SDFFE_PP0P_/D  slow  setup   289.96  hold   107.24
   u_ahb_regs.hrdata_q\[17\]$_SDFFE_PP0P_/D fast  setup   626.10  hold    26.62

These are the flow's figures at its slow and fast corners with the 900 MHz grade's constraints, not sign-off's.
The equivalence tool proved the final netlist equal to the patched RTL (``make eco-equiv``: ``Verdict: EQUIVALENT (exit 0)``), with the flag's register under its spare name, since the proof pairs registers by function.

First sign-off runs
-------------------

The first run of ``gemm_engine_eco`` named release 1.5's ``6_final.odb`` as the ``[frozen]`` start, and ``frozen`` stopped with an error: sign-off reads the start with OpenROAD, which can't read the router's database (``incompatible database schema revision``).
With the start named as release 1.5's ``6_final.def``, ``frozen`` passed every item with no exception:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 44 s
   ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
   layer/M7, layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18

A run of every check but the function groups then passed all of them except ``power`` and ``ir``, which ran the workload run of release 1.5's testbench on the final netlist and stopped on the new ``ID``, as they must until the patched testbench is in (``ERROR read of 000 gave 45524703, expected 45524702``).

Patched testbench
-----------------

The patched testbench (``eco/release_1.6/bench.patch``) was written from ``doc/interface.rst`` without reading the RTL.
It keeps its own copy of ``START_REFUSED`` and checks every ``STATUS`` read against it, and its new checks ride in the existing runs (``ahb``, ``errors``, ``core_reset``, ``fabric_reset``, ``reset_outstanding``, ``stray``, and a new part ``fabric_reset_refused`` of ``fabric_reset``), since sign-off takes at most twelve runs.
All twelve runs passed on the patched RTL in both simulators (``make eco-bench``, ``make eco-bench-four-state``, then named ``eco-bench-poppy``).
Copies of the RTL with a fault, made only after the tests were written, each failed at least one run (Verilator, errors in brackets):

=====================================================  =============================================================================
Copy                                                   Runs that failed
=====================================================  =============================================================================
release 1.5's RTL with only the new ``ID``             ahb (73), core_reset (9), errors (2104), fabric_reset (60), reset_outstanding (29), stray (100)
flag not cleared by a fabric reset                     fabric_reset (3)
flag cleared by a core reset                           ahb (8), core_reset (7), reset_outstanding (29)
flag set by an ``HSIZE`` error                         ahb (2)
flag not set by a start refused while busy             ahb (57), core_reset (5), errors (2104), fabric_reset (1), stray (78)
flag stuck at 0                                        as release 1.5's RTL
flag not set in the window after a fabric reset        fabric_reset (58)
flag cleared by a ``CTRL`` write without ``START``     ahb (3), errors (2103)
flag not set by a start refused in core reset          ahb (8), reset_outstanding (29)
=====================================================  =============================================================================

Three faults are caught by one run each (the fabric reset's clear and window by ``fabric_reset``, the ``HSIZE`` error by ``ahb``), and no stuck-at-1 copy was built.
Sign-off's function groups on ``gemm_engine_eco`` (``--only lock,design,bench,coverage,mutants,gatesim``, without ``--release``, which refuses ``--only``) passed: lines 99.17%, branches 99.44%, mutants 27 of 30 and 18 of 20 in control logic, with the same five survivors as releases 1.2 to 1.5, none in ``ahb_regs``.

Whole sign-off and checks on the working build
----------------------------------------------

With the patched testbench in, both ECO configurations were signed off in full with ``--record`` (7 threads each, side by side), which wrote their rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS gemm_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS gemm_engine_eco_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's synthesis of the patched RTL gave 16,237 cells where release 1.5's synthesis of its own RTL gave 16,763, with the same settings; it is only the netlist that ``equiv`` compares the layout with, and the layout keeps release 1.5's cells.
``make eco-checks eco-handoff-check`` then passed every own check on the ECO's engine with the 16 tiles at both grades (24 minutes).
Flat ``fabric_clk`` setup at SS fell from +339.8 to +295.5 ps, on the ``ID`` read into ``hrdata_q[0]`` through the new NAND2; everything else stayed at release 1.5's figures.
The spare inventory with the ECO's list read:

.. code-block:: text

   beside the change units 11 clusters at the bare bar: INVx1 33/22, NAND2x1 42/23, NOR2x1 41/17, AOI22x1 22/3,
   XOR2x1 11/1, SDFHx1 21/4; margin bar met; used: 2 NAND2x1, 3 NOR2x1, 2 OAI22x1, 1 SDFHx1
