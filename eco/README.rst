Release 1.2 ECO
===============

Release 1.2 adds ``STATUS.ERR_RETURN``, a sticky flag for an operand return that arrives with no request outstanding, and moves ``ID`` to 0x45524702 (``doc/interface.rst``, Stray operand returns).
It was taken as an ECO on release 1.1's routed engine, the way a block takes a late change after hand-off.
The RTL, testbench and scripts in the rest of the repository are release 1.1's and stay as they are, so that make still rebuilds its databases.

Files
-----

===================  ==========================================================================================
File                 Contents
===================  ==========================================================================================
``rtl.patch``        the RTL change: the flag in ``operand_port``, one more bit in the bridge's held word and
                     snapshot, the ``STATUS`` register in ``ahb_regs``, the new ``ID``
``bench.patch``      the engine testbench of release 1.2: the new ``ID``, ``STATUS`` bit 7 checked in every run,
                     a run of five parts on stray returns, and the two latency runs as one, which
                     keeps the bench to sign-off's twelve runs
``err_return.tcl``   the layout change on release 1.1's routed engine
``eco.mk``           the make targets below
``picture.tcl``      the picture below, of the ECO's cells in the changed engine
``net_changes.py``   the nets whose routing differs between the start and the changed DEF, and those
                     among them that the script did not open for routing
===================  ==========================================================================================

Make applies both patches to a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco/src``, and the ECO's sign-off configuration (``signoff/gemm_engine_eco.toml``, design ``designs/gemm_engine_eco.json``) reads the copy.
The reference model has no ``STATUS`` register, so it needs no patch.

The layout change
-----------------

``err_return.tcl`` opens release 1.1's ``6_final.odb`` and finds everything it changes by name and connection.
It adds the four registers next to the registers they are loaded like, on the same clock leaf nets and scan enables, and puts each into the scan chain right after that register.
The logic that loads the held word, snapshot and ``STATUS`` bits is copied from the fan-in of the ``ERR_NO_LIST`` bit at each stage, with shared enables and resets reused as they are.
The flag's own logic is built from the operand port's registers, the job sequencer's state and the start handshake, and the read path of ``ID`` and ``STATUS`` bit 7 is patched at the three ``HRDATA`` register inputs from the AHB input buffers.
Each new cell is placed in the free site nearest to the start cells it connects to, and only the fill cells under it are removed.
The router then routes only the nets whose pins changed, the script extracts and times both corners, fills the gaps and writes the result as the flow variant ``eco``, from which the flow's own final stage writes the DEF, netlist, SPEF and GDS.

.. image:: ../doc/images/gemm_engine_eco.png
   :alt: The north strip of the changed engine, from 136 to 262 um across and 314 um up to the top edge, with the ECO's 34 cells highlighted among the engine's own cells; wires and fill are hidden

The picture shows the part of the changed engine that holds the ECO's 34 logic cells, highlighted, with the wires and fill hidden: the flag and its logic at the left (x = 140 to 143 um), the held word's and the snapshot's new bits and the ``STATUS`` register along the top edge (x = 163 to 184 um), and the gates that patch ``ID`` and ``STATUS`` bit 7 into the ``HRDATA`` register's inputs further right (up to x = 246 um).
``make eco-picture`` draws it from the changed DEF (``picture.tcl``); the committed one is from release 1.2's run.

Targets
-------

=====================  ============================================================
Target                 Result
=====================  ============================================================
``eco-sources``        the patched copy of the sources
``eco-synth``          the patched RTL synthesized with the engine's settings
``eco-layout``         the changed engine (``results/asap7/gemm_engine/eco``)
``eco-equiv``          the changed engine proved equal to the patched RTL
``eco-views``          release 1.2's hand-off views, in ``build/eco/views``
``eco-checks``         the project's own checks on the changed engine
``eco-handoff-check``  the view checks, and the LEF and pin order against 1.1's
``eco-bench``          the patched testbench's twelve runs in Verilator, by hand
``eco-function``       sign-off's lock, design and testbench groups on the ECO's configuration (CI)
``eco-picture``        the picture of the ECO's cells, into ``doc/images/gemm_engine_eco.png``
=====================  ============================================================

``make signoff`` runs all of them after release 1.1's own sign-off, and sign-off itself on ``signoff/gemm_engine_eco.toml``.
