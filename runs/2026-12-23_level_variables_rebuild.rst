Level variables: release 1.5 and 1.6 rebuilt
=============================================

Commit 9d6faf9 made the flow scripts read each level's name, tile master, configuration, design description, view and library names, grades and version from make and environment variables, with the released levels' values as defaults (``TILE_NAME``, ``ENGINE_NAME``, ``ENGINE_TILE_MASTER``, ``ENGINE_CONFIG``, ``ENGINE_LIBRARY``, ``ENGINE_VERSION``, ``ENGINE_BASES``, ``ENGINE_COMPARED``, ``GRADES`` and ``LAYOUT_CORE_PERIOD``).
The same commit made the tile's spare plan count its PEs from the ports and gave the tile floorplan an optional utilization floor.
Several of the edited files are stage inputs (``plan.tcl``, ``views.tcl``, ``floorplan.tcl``, ``check_floorplan.tcl``, ``spares.tcl``), so make lays release 1.5 out again from the floorplan on, and release 1.6's ECO stops unless the rebuilt engine still matches release 1.5's base digest.

Run
---

``make handoff`` from a clean clone of 9d6faf9 with an empty build folder, with other runs on the machine, exited 0 after 1,367 s.
It synthesized and laid out both release 1.5 levels, wrote their views, ran ``make handoff-check``, ran release 1.6's ECO and wrote and checked its views.

.. code-block:: text

   view_manifest: PASS, gemm_engine.lef gemm_engine.pins equal views/release_1.2's apart from the version header
   gemm_tile.lef: OK
   base_digest: PASS gemm_tile, 29898 instances
   base_digest: PASS gemm_engine, 158767 instances
   base_digest: PASS gemm_engine, 158767 instances
   view_manifest: PASS, 12 views of gemm_engine version 1.6, commit 9d6faf9a6fa7d627672666df61a94db944ed24eb match the manifest
   view_manifest: PASS, gemm_engine.lef gemm_engine.pins equal views/release_1.2's apart from the version header

The second engine digest line is the ECO's start check.
Every view, model, clock and abutment check of ``handoff-check`` and ``eco-handoff-check`` passed at both grades.

Release 1.6's views against the release run
-------------------------------------------

We compared the 13 files of the rebuilt release 1.6 views with those of the release run of commit 3707900.
Every text view (LEF, pin order, netlist, SPEF, three Liberty views, four SDCs) is equal but for the header line that names the commit.
The two GDS files have the same size and differ in 1,296 bytes, all in the date fields of the library and structure records.
The manifests differ in their commit lines and in the GDS digest that follows from those dates.

Again before the derivative's first pass
----------------------------------------

Commit f78228a, the last before the derivative's layouts, had changed the tile and engine make includes again (new targets, and the tile's list of used spares as a variable whose default is the released file).
``make handoff`` from a clean clone of it, on a new machine with an empty build folder and other runs beside it, exited 0 after 1,666 s.

.. code-block:: text

   base_digest: PASS gemm_tile, 29898 instances
   base_digest: PASS gemm_engine, 158767 instances
   base_digest: PASS gemm_engine, 158767 instances
   view_manifest: PASS, 12 views of gemm_engine version 1.6, commit f78228a3878ae79d5cf7cc040f72e8c10240a6e6 match the manifest
   view_manifest: PASS, gemm_engine.lef gemm_engine.pins equal views/release_1.2's apart from the version header

The scripts that write the views (``flow/gemm_tile/views.tcl``, ``flow/gemm_engine/views.tcl`` and the manifest) are unchanged since 9d6faf9, whose views were compared file by file with the release run above.
The release run's own views were not on this machine, so this second run was not compared with them file by file.

Not run
-------

Sign-off was not run on the rebuilt release 1.5 and 1.6 layouts here, since equal base digests and equal views leave nothing for it to find that the release run did not.
The own checks of ``make signoff`` (flat timing, scan, spares and the rest) ran only as far as ``handoff-check`` runs them.
