Release 1.6: a metal-only ECO on release 1.5's spares
=====================================================

Release 1.6 adds ``STATUS.START_REFUSED`` (bit 17) and reads ``ID`` as 0x45524703 (``doc/interface.rst``, Refused starts).
The change is made on release 1.5's routed engine in metal and vias only: the patch is wired onto spare cells that release 1.5 placed, so no cell is added, moved, resized or removed, and the base layers, the clock tree and M7 to M9 stay as they are.
Release 1.5's RTL, testbench, synthesis and flow scripts are unchanged, and make still builds and signs off release 1.5 first.

Files
-----

========================  ==========================================================================================
File                      Contents
========================  ==========================================================================================
``rtl.patch``             the RTL change on a copy of ``rtl/``: the flag register in ``ahb_regs.sv`` and the new ``ID``
``bench.patch``           the engine testbench's change on a copy of ``tb/``
``start_refused.tcl``     the ECO on release 1.5's routed engine, run by the router as the flow variant ``eco``
``find_nets.py``          the search for the read decode in release 1.5's netlist, by simulation
``picture.tcl``           the picture of the used spares and the routed nets (``make eco-picture``)
``../eco.mk``             the make targets, from patched sources to sign-off, checks and views
``../upper_layers.py``    the comparison of the layers that the ECO must not touch
========================  ==========================================================================================

The patch
---------

The flag is set when a start is refused and cleared when one is accepted, both at the ``CTRL`` data-phase edge, and cleared by the synchronous fabric reset.
In the RTL that is ``if (start_write) start_refused_q <= start_refused``, so the next state is ``fabric_rst_n & (start_write ? start_refused : start_refused_q)``.
``HRDATA`` bit 17 of a ``STATUS`` read loads the flag, and bit 0 of an ``ID`` read loads 1; every other load of those two registers is as before.

The script reads nets that release 1.5's netlist already has, and checks each by the master and inputs of its driver before using it:

============  ============  ==================================================================
Net           Driver        Function
============  ============  ==================================================================
``_12575_``   AND3x1        ``start_write``: ``CTRL`` wait state and ``HWDATA[0]``
``_12579_``   AO21x1        ``start_refused``
``_12583_``   AND2x2        ``start_request``: an accepted start, out of fabric reset
``_12305_``   INVx1         ``fabric_rst_n`` inverted
``_12413_``   OR3x1         not an ``ID`` read that loads ``HRDATA``
``_12352_``   OR3x1         not a ``STATUS`` read that loads ``HRDATA``
``_12361_``   OA211x2       next ``HRDATA[0]``, inverted (the old D net ``_12362_`` is its inverse)
``_12458_``   AO21x1        next ``HRDATA[17]``
============  ============  ==================================================================

We found the first four by tracing the fan-in of ``u_cdc_bridge.start_request_q`` and of the slave's state register, and the read terms with ``find_nets.py``, which simulates release 1.5's netlist on random AHB accesses and compares every net with the decode that the RTL implies:

.. code-block:: sh

   python3 eco/release_1.6/find_nets.py build/gemm_engine/results/asap7/gemm_engine/base/6_final.v \
       --libs "$FLOW_HOME/platforms/asap7/lib/NLDM/*_SS_nldm_*.lib*"

Neither search proves anything: the equivalence proof of the changed engine against the patched RTL does.
Since ``SDFHx1`` has only ``QN``, the patch reads the flag inverted:

===========================  ========  ===========================================================================
Spare                        Used as   Function
===========================  ========  ===========================================================================
``spare_ahbregs_sdfhx1_0``   flag      ``fabric_clk`` spare flop; D from the patch, SI and SE left on the tie net
``spare_ahbregs_nand2x1_0``  NAND2     ``refused_n = !(start_write & start_refused)``
``spare_ahbregs_oai22x1_0``  OAI22     ``held = !(refused_n & (start_request | flag_n))``
``spare_ahbregs_nor2x1_2``   inverter  ``held_n``, a NOR2 with joined inputs
``spare_ahbregs_nor2x1_1``   NOR2      flag D ``= !(!fabric_rst_n | held_n)``
``spare_ahbregs_nand2x1_3``  NAND2     ``HRDATA[0]`` D ``= !(_12361_ & _12413_)``
``spare_ahbregs_nor2x1_3``   inverter  ``_12458_`` inverted, a NOR2 with joined inputs
``spare_ahbregs_oai22x1_1``  OAI22     ``HRDATA[17]`` D ``= !((_12352_ | flag_n) & !_12458_)``
===========================  ========  ===========================================================================

Each gate is bound to the unused spare of its kind nearest to the cells it joins, by a query on the names ``spare_<cluster>_<kind>_<n>``.
The inverters are NOR2 gates with joined inputs, because the inverters beside the control units are the scarcest kind (``doc/design_review.rst``, J2).

Routing
-------

Only the 18 nets whose pins changed are routed again: the eight new nets, the seven existing nets that gain a load, the old D net of ``HRDATA[0]``, which loses its load, and the cluster's TIELO net, which loses the freed inputs.
They lose their wiring and are routed at M2 to M6.
The router moves the wires of neighbouring nets and clock trunks to make way, even when they are marked fixed, so every other signal net's wiring is held as special wiring of exactly its own shapes during the route and is given back after it (``doc/design_review.rst``, J3).
We do this in the session that edits the database rather than in a scratch session from the DEF, because the router reads and routes the database without trouble here, and the database keeps what a DEF loses (the spare plan that the inventory reads, and the ``dont_touch`` marks).
Antennas are cured with metal alone, since a diode would be a new cell.

Before the flow's final stage and the GDS merge, ``eco/upper_layers.py`` compares the wiring on M7, V7, M8, V8 and M9 with release 1.5's DEF and stops the build on any difference.
