Integration notes
=================

These notes are for the chip team that places ``gemm_engine`` in rows of abutted engines.
The ports and registers are specified in ``doc/interface.rst``.

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into ``build/gemm_engine/views/``:

======================  ================================================================================
View                    Contents
======================  ================================================================================
``gemm_engine.gds``     the merged layout, tiles and SRAMs included
``gemm_engine.lef``     the abstract, with pins, obstructions up to M9 and power pins
``gemm_engine_*.lib``   one timing view per corner (slow and fast), each written in a session of its own
``gemm_engine.v``       the routed netlist
``gemm_engine.spef``    parasitics (the kit has one set of RC rules for every corner)
``gemm_engine.sdc``     the constraints the views were written with
``gemm_engine.pins``    edge, layer and offset of every pin
======================  ================================================================================

The timing views were written from a copy of the SDC without ``set_driving_cell``, so an arc holds the engine's own delay only.

Abutment
--------

Every ``east_act_*`` pin sits at the offset along the edge and on the layer of its ``west_act_*`` partner, so engines in a row connect by abutment with no wires between them.
``west_act_ready`` and ``east_act_ready`` are paired the same way.
Both readies come from registers, so no combinational path runs along a row.
A beat that an engine accepts on the west side leaves on the east side three cycles later when nothing stalls.

Resets
------

A core reset must last at least 64 ``core_clk`` cycles, at least 8 ``fabric_clk`` cycles, and at least the operand memory's longest latency plus 16 cycles, so that no return of an old request arrives after it.

A core reset must cover every engine of a row together with the sources of their west streams, and none may be released before all are in reset.
An engine reset alone would take the rest of an old block from its western neighbour after the reset, and every block of its next walk would then use the wrong operand.

``fabric_rst_n`` is synchronous to ``fabric_clk`` and timed as an AHB input.
A fabric reset alone clears the configuration registers and leaves a running job running.

Clock and power
---------------

The chip balances ``core_clk`` across all engines, so insertion delay from the ``core_clk`` pin to any register of the engine is at most 595 ps at SS, with at most 100 ps of skew.
The engine is fed on its M9 straps from the chip's bumps: for each rail, a 50 um grid of 16 um pads.
The engine's static IR drop is held to 2.5% of the supply with that feed, and each tile to 0.5%, within the chip's 3%.
