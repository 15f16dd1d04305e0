Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it and recomputing its budgets.
A second pass later looked at the configuration handshakes and resets, a third at release 1.2's change, and a fourth at release 1.3's plan for a 900 MHz grade.
Every finding below has a fix in the plan or the specification and a test or run that shows it.
The test names are the bench runs in ``tb/README.rst``, the project's checks in ``scripts/`` (run by ``tools/checks.mk``), sign-off's checks, and the benches in ``tests/``.
CI (``make ci``) runs all twelve bench runs at both levels through sign-off's bench group, the lock and design groups of the 900 MHz configurations, the unit benches with the engine's smoke test (``make unit``), and the two-engine test (``make chain``).
The project's checks and sign-off's layout checks run under ``make signoff``.

First pass
----------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A registered ``west_act_ready`` lets one more beat in after ``east_act_ready`` falls, so three fixed forward registers would have to hold four beats. A bank-release count started at the west pin would free a bank that a beat still waiting in the engine reads.
     - serious
     - West input FIFO with a registered ready. A beat enters the array and the forward path together, only with its weights loaded and an east credit. The east FIFO covers the credit loop. No stall after array entry, and bank release is counted from array entry.
     - Bench run ``random`` (random ``east_act_ready``, 60-cycle stalls at block starts, west bubbles), with the east stream checked beat for beat and every south beat checked against the model.
   * - R2
     - A reset of one domain alone cleared only its half of a toggle handshake, so the fabric could see a second "done" after a core reset, the core could repeat a write after a fabric reset, and a core held in reset blocked the AHB bus.
     - serious
     - Configuration registers live in the fabric domain, so AHB never waits for the core. Only a start handshake and a status snapshot cross. STATUS shows the core in reset and a start is then answered with ERROR. The fabric-side handshake flops are cleared by the core reset as seen in the fabric, never by the fabric reset (see S3).
     - Bench runs ``core_reset`` and ``fabric_reset``: each reset alone in mid-walk, then an access in the first cycle after it ends.
   * - R3
     - With a two-flop release of ``fabric_rst_n`` inside the engine, a write in the first cycle after reset would be answered OKAY while the slave was still in reset, and lost.
     - serious
     - ``fabric_rst_n`` is asserted and released synchronously to ``fabric_clk`` like HRESETn and is timed as an AHB input with the 1.0 ns budget. It has no synchronizer.
     - Bench run ``fabric_reset``: a write in the first fabric cycle after release, then a read-back.
   * - R4
     - A timing view written with the SDC's driving cell on the clock port adds about 25 ps to every arc, beyond the 10 ps allowed against routed timing, and shows the top hold 23 ps too kindly.
     - serious
     - Views are written one corner per session from the SDC with its ``set_driving_cell`` left out.
     - The model-against-routed check (``check-models-engine-slow`` and ``check-models-engine-fast``) and ``-typical``) on every boundary path, at most 10 ps, worst 0.9 ps in release 1.1's run (``runs/2026-12-21_release_1.1.rst``). It runs under ``make handoff``, outside CI.
   * - R5
     - Tile-to-tile paths are flop, 12 um wire, flop. At FF about 26 ps of hold margin remains, and the derate on the unshared clock path takes 13.5 ps, leaving about 7 ps for skew between adjacent tiles.
     - serious
     - All 16 tile clock pins sit on one balanced level of the engine tree, at most 20 ps apart at every corner. The tile's minimum input delay of 0 ps sets the sender's clock to output and output buffer (36 ps at FF) against that skew and the derate, and each tile pads its own inputs to it (release 1.0 counted -20 ps).
     - Flat hold at FF on every tile-to-tile path (``check-flat-timing-func-fast``), worst 19.5 ps in release 1.1's run, with the tile clock pins within 18.2 ps at FF (``runs/2026-12-21_release_1.1.rst``; 54.2 ps in release 1.0 with the -20 ps budget). It runs under ``make signoff``, outside CI.
   * - R6
     - ``op_rsp`` has no ready and no tag, so returns of requests issued before a core reset can arrive during or after it and load as weights.
     - minor
     - Returns are dropped in reset or with nothing outstanding. The interface requires a core reset to last at least the longest operand latency plus 20 (4C) cycles.
     - Bench run ``reset_outstanding``: a core reset of 64 cycles with 20 requests outstanding at 40 cycles of latency and the memory answering into the reset, three stray returns after it, then a build and both walks checked against the model.
   * - R7
     - With an edge register on ``wt_*`` the operand path has five registers, the limit itself, and the bank frees 20 to 21 cycles after a block enters, not 18.
     - minor
     - The PE weight register is the capture flop of ``wt_*``, so the path has four registers and one spare. The constants are derived from the RTL's parameters in ``doc/pipeline.rst``.
     - RTL assertions on the return-to-weight depth of tile rows 0 and 3 (``weight_depth_top``, ``weight_depth_bottom``) and on weight writes into a bank that a beat in flight reads (``bank_not_in_use``), active in every bench run. Bench runs ``latency_max`` and ``reset_outstanding`` at 40 cycles.
   * - R8
     - At 1.6 W/mm2 with point sources at a 50 um bump pitch, the engine grid alone read 2.7% of drop.
     - minor
     - The 3% limit is split into 0.5% for the tile and 2.5% for the engine. Bumps are modelled as 16 um pads on a 50 um grid for each rail.
     - The ``ir`` check of sign-off at both levels, with the bump grid at its worst phase against the engine: 1.93% on VDD and 1.73% on VSS in the engine grid, 0.28% and 0.33% in the tile (``runs/2026-12-21_ir_activity_and_bumps.rst``, ``runs/2026-12-21_release_1.1.rst``). It runs under ``make signoff``, outside CI.
   * - R9
     - Stage N (add, leading-zero count, normalize, round) estimates about 1,020 ps at SS in LVT against about 1,060 ps available.
     - minor
     - Leading-zero anticipation in parallel with the add and a compound adder for rounding, with a third sum stage as the fallback.
     - Setup slack of the tile at SS, +77.6 ps placed and +50.2 ps after the clock tree (``runs/2026-12-21_tile_layout.rst``), and +65.0 ps in sign-off (``runs/2026-12-21_tile_signoff.rst``), with 4.7% SLVT cells (``check-vt``). These come from the layout and sign-off runs, outside CI.

Second pass
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The core captured the configuration when the start toggle arrived, two to three core cycles after the start write. A base write in the next AHB access (2 ns later) changed the job that was just started.
     - serious
     - At the start write the configuration is copied into fabric-side holding registers that stay unchanged until the core acknowledges. A second start before that is answered with ERROR.
     - Bench run ``ahb``: a base write right after a start, with every operand address checked against the model.
   * - S2
     - A STATUS read right after a start returned the previous job's DONE, because the new snapshot needs two crossings.
     - serious
     - An accepted start sets BUSY and clears DONE in the fabric at once. A snapshot changes them only if it carries the start toggle that the fabric last sent, so it was taken after the core took that start.
     - Bench run ``ahb``: STATUS read in the access after a start.
   * - S3
     - A fabric reset alone cleared the fabric end of the start toggle. The core saw a toggle change and started an unrequested job with cleared configuration.
     - serious
     - The fabric reset leaves the start and snapshot handshakes and the held configuration alone. Only the core reset, as seen in the fabric, clears them. It lasts long enough for both ends to settle.
     - Bench run ``fabric_reset`` after an odd number of starts: no job starts, and the running one completes.
   * - S4
     - In a row of engines, an engine that is reset alone takes the rest of an old block from its western neighbour after the reset, and every later block of the next walk then uses the wrong operand.
     - serious
     - The specification and the integration notes require a core reset to cover every engine of a row and their stream sources, none released before all are in reset.
     - Bench run ``core_reset`` resets the west source with the engine. The two-engine test in ``tests/chain`` (``make chain``, outside CI) abuts two engines: ``row_reset`` resets both and the west source in mid-walk and checks the next build and walk against the model, and ``b_alone`` resets the second engine alone and must show the hazard. On the frozen RTL all three runs pass in both simulators (``make chain``), and ``b_alone`` shows 257 of 258 south beats differing from the model's.
   * - S5
     - A fabric reset blanks STATUS, so BUSY read 0 while the core still ran a job. A start accepted then was queued behind that job, and the job's own completion never showed as DONE.
     - minor
     - The slave answers a start with ERROR from a fabric reset until ``STATUS`` shows the core again, with the first snapshot applied after the reset.
     - The engine's smoke test (``tests/unit/engine``, ``make -C tests/unit/engine``, outside CI) tries a start at the first fabric edge after a fabric reset during a walk and requires ERROR. Bench run ``fabric_reset`` checks that ``STATUS`` shows the running job again within 44 fabric cycles and that the job completes, but it tries no start in that window.
   * - S6
     - A word that arrived after 256 kept words, with a token block smaller than the last kept word's, set ``ERR_ORDER`` as well as ``ERR_OVERFLOW``. The interface specification and the reference model set ``ERR_OVERFLOW`` alone. No case sent an out-of-order word after a full list, so no test showed it.
     - minor
     - The intake sets ``ERR_ORDER`` only while the list has room.
     - Bench run ``errors``: the ``errors`` case keeps 256 words in order and then sends 44 more, a third of them out of order and the final ``LAST`` word among them, and requires ``ERR_OVERFLOW`` alone. It failed on the frozen RTL and passes after the fix (``runs/2026-12-21_intake_error_flags.rst``). Bench runs ``small`` and ``reset_outstanding`` still check ``ERR_ORDER``, from an out-of-order word in the ``small`` case, and the model test ``test_overflow_hides_order`` checks the model on 256 words with token blocks 100 to 355 followed by token block 5 with ``LAST``.

Release 1.2 change
------------------

Release 1.2 added ``STATUS.ERR_RETURN`` and the new ``ID`` as an ECO on release 1.1's routed engine (described at its commit, f545c79, in ``eco/README.rst``).
Release 1.3 folds the same change into the RTL and the testbench, and the ECO's patches, script and configuration left the tree with it.
A pass over the change hunted failures at limits, errors and mode changes by reading the released interface, RTL and flow, before the change was written.
The parts named below belong to the ``stray`` run of the engine testbench (a part plays alone as ``+test=`` its name), which CI runs through sign-off's testbench group and sign-off runs in every group of ``signoff/gemm_engine.toml`` and ``signoff/gemm_engine_900.toml``.
E4 and E5 name the checks of release 1.2's own run; E4's check stands in release 1.3 against release 1.2's views.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The flag is set, ``fabric_rst_n`` is low for one edge, and ``STATUS`` is read. With the bit taken straight from the fabric's snapshot register, which only a core reset clears, ``STATUS`` showed it at once instead of blank, and could show a snapshot taken before the latest start.
     - serious
     - A fabric register for the bit in the register slave, reset and loaded exactly like ``ERR_NO_LIST``'s, so four new registers in all.
     - Part ``stray_fabric_reset`` of bench run ``stray``: the first ``STATUS`` read after the fabric reset is blank, and ``ERR_RETURN`` is back with the rest of ``STATUS`` within 40 fabric cycles, once with the flag set before the reset and once with a stray return inside it.
   * - E2
     - A stray return at the first ``core_clk`` edge after ``core_rst_n`` rises. The core's reset synchronizer holds the operand port in reset for two more edges, so the beat is dropped without a flag.
     - serious
     - The interface states that returns at the first two edges after the release are dropped without a flag, and that the flag is set from the third edge on.
     - Part ``stray_reset`` of bench run ``stray``: stray returns at every edge of a core reset and at the first or second edge after it leave the flag clear, and one at the third or fourth edge sets it.
   * - E3
     - A stray return in the core cycle in which the core takes a start. No port shows that cycle, which falls at the third or fourth core edge after the ``CTRL`` write's wait state by the clocks' phase, so no outcome can be stated or tested.
     - serious
     - The interface gives a window in port terms, from the ``CTRL`` write's address phase to the third ``core_clk`` edge after the write completes, in which the beat may or may not survive the start.
     - Part ``stray_start`` of bench run ``stray``: a stray return at the last core edge before the window is cleared by the start, and one at the third core edge after the write completes is kept, each at five phases of the two clocks.
   * - E4
     - "LEF and pin order identical to release 1.1" checked by a plain comparison. Every view begins with its version and commit, so the files always differ.
     - minor
     - The views are compared without that line (``flow/gemm_engine/manifest.py same``).
     - ``make eco-handoff-check`` in release 1.2's run; in release 1.3, ``make handoff-check`` against ``views/release_1.2`` (release 1.2's pin order and a digest of its LEF without the header), and ``tests/scripts/test_manifest_same.py``, which fails on a moved pin, a changed size, a missing header and a LEF that differs from the digest.
   * - E5
     - The ECO's configuration includes the engine's locked limits, but sign-off's lock check wants a locked limits file of the configuration's own name.
     - minor
     - A locked ``signoff/gemm_engine_eco.limits.toml`` that repeats the engine's limits.
     - ``signoff run signoff/gemm_engine_eco.toml --only lock,design`` in release 1.2's CI. The ECO's limits left the lock at release 1.3.

The same pass found these cases sound, and the patched bench's ``stray`` run plays them, in the parts named: a return one cycle after its request is kept and a stray return at the edge that accepts a request is flagged (``stray_walk``), a stray return during a walk, once every return is in, is flagged (``stray_walk``), and nothing is flagged during a core reset (``stray_reset``).

Release 1.3 plan: a 900 MHz grade on the same layout
----------------------------------------------------

Release 1.3 closes one layout per level at a ``core_clk`` period of 1.111 ns and signs it off under both the 800 MHz grade's limits (``gemm_tile``, ``gemm_engine``) and the 900 MHz grade's (``gemm_tile_900``, ``gemm_engine_900``), with port budgets unchanged in ns.
A pass over the plan hunted failures at limits, in mode changes and against the budgets, by reading the plan, the released constraints, run records and sign-off's help; it ran no tool.
The runs named below are in ``runs/``; the release run is ``runs/2026-12-22_release_1.3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The 900 MHz engine's ``levels`` check reads the tile's run of the tile's own name, the 800 MHz one on the same GDS. A tile short of 1.111 ns would still read PASS there, and each tile would count at its 800 MHz power (about 125 mW for the engine instead of about 138 mW, a static drop of 1.97% instead of 2.17%).
     - serious
     - ``signoff/gemm_engine_900.toml`` points its ``gemm_tile`` macro at ``build/signoff/gemm_tile_900/report.json``, and ``make signoff`` runs the tiles' sign-off before the engines'. ``signoff/gemm_engine.toml`` names the 800 MHz tile run in the same way.
     - ``levels`` and ``power`` of ``gemm_engine_900`` in the release run: ``levels`` read ``build/signoff/gemm_tile_900/report.json`` (PASS), and ``power`` counted each tile at that run's 7.496 mW, for 141.6 mW and a drop of 2.19% on VDD (the 800 MHz engine: 6.672 mW a tile, 126.5 mW, 1.95%).
   * - F2
     - A 900 MHz configuration on the 800 MHz design file runs its bench at 1.25 ns, so ``power`` and ``ir`` fail on a 12.5% period mismatch, and the target check never looks at 900 MHz.
     - serious
     - The design files ``designs/gemm_tile_900.json`` and ``designs/gemm_engine_900.json``, equal to the 800 MHz ones but for a ``core_clk`` period and target of 1.111 ns.
     - ``power``, ``ir`` and ``bench`` of both 900 MHz configurations in the release run, whose power check read the workload at 1.112 ns against 1.111 ns, and their ``design`` groups in CI; ``sdc`` read a target of 1.111 ns.
   * - F3
     - The crossings and ``core_rst_n`` were bounded at 1,250 ps for one ``core_clk`` period. At 1.111 ns a start toggle caught just before a core edge has passed the synchronizer 1,211 ps after launch, while a held configuration bit could still settle until 1,250 ps.
     - serious
     - The bounds come from the grade's functional core period, ``CORE_PERIOD_FUNC``, in both modes (``constraints/gemm_engine.sdc``); the 900 MHz limits cap the longest ``set_max_delay`` at 1.111 ns.
     - ``sdc`` of ``gemm_engine_900`` in the release run (longest ``set_max_delay`` 1.111 ns), and the project's flat timing of the bounded paths at both grades (``make own-checks``, folders ``grade_800`` and ``grade_900``): in ``shift``, where the bounds set the worst setup, +855.0 ps at 800 MHz and +716.0 ps at 900 MHz.
   * - F4
     - Skew as a closure lever. Flat skew had 64.9 ps left, under the 83 ps gap then expected, and delaying one tile's clock pin by 12 ps would widen the tile pin spread to 30.2 ps, past the 20 ps on which the tile's 0 ps minimum input budget rests.
     - serious
     - No useful skew between tiles: the tiles' clock pins stay within 20 ps of each other at every corner. The layout closed at 1.111 ns without any skew change, by the tile's synthesis (``runs/2026-12-22_tile_900_synthesis.rst``).
     - The project's clock latency check (tile pin spread at most 20 ps, slow and fast) and flat tile-to-tile hold at the fast corner, at both grades, in the release run: the pins lie within 4.3 ps at SS and 9.2 ps at FF, and tile-to-tile hold is +38.9 ps in ``func`` and +52.0 ps in ``shift``. The layout has one clock tree, built once, so the check ran on that one tree at each grade.

The same pass recomputed the inside shares at 1.111 ns (west and east 611 ps, south 551, assignment stream 486, operand port 296), the expected slacks and a static drop of about 2.17% of 2.5%, and found them sound.

Release 1.4 plan: the tile back to 58% of its core
--------------------------------------------------

Release 1.4 recovers the tile's area and leakage on release 1.3's outline, pins, grid, constraints and RTL, so that the synthesized netlist, each flop counted as its scan twin, fills at most 58.0% of the released core (1,983.7 of 3,420.1 um2) at both speed grades, against 61.0% in release 1.3.
A pass over the plan hunted failures against the budgets and limits and at mode and corner changes, by reading the plan, the released flow, constraints and run records and sign-off's help; it ran no tool.
The runs named below are in ``runs/``; the attempts are ``runs/2026-12-22_tile_area_attempts.rst`` and the release run ``runs/2026-12-22_release_1.4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The floorplan stops a netlist above its utilization ceiling, and CI's placed-tile check reads the same figure. With the ceiling at 58 from the start, release 1.3's netlist (61.0%) and an aim-1 netlist (about 59.5%) never reach placement, so no attempt could be judged and a release with the miss listed could not be built.
     - serious
     - The ceiling stayed at 62 while the attempts ran, and the 58.0% target was judged from the floorplan's figure. It is lowered to 58 now that a netlist meets it (``flow/gemm_tile/config.mk``).
     - The floorplan's script test (``tests/scripts/test_floorplan_ceiling.py``) fails a netlist above the ceiling, and one whose plain flops fit but whose scan twins don't; every attempt's floorplan figure is in the attempts record; the release run's floorplan figure is in the release record.
   * - G2
     - The 58% figure is taken from the synthesized netlist before placement. RVT has the same footprints, and sizing and hold repair come after the count, so an attempt built on them removes none of the 101.8 um2 that must go and cannot count toward the three attempts.
     - serious
     - Each attempt changed the synthesized netlist: a uniform aim above 1, a split aim with a synthesis-only margin on the critical cones, and the highest effort. The flavour work (RVT, then the tree stage's recovery from SLVT to LVT) is leakage and routed-area work and is reported as such.
     - The attempts record gives each attempt's floorplan figure and routed cell area (the chosen one 57.4% and 2,117.9 um2 before the leakage work), and the leakage runs apart from them.
   * - G3
     - Sizing after placement reads ideal clocks. The tile lost 27.4 ps from placement to after the tree in release 1.0, and the worst PE path launches 30 ps late behind its clock gate. Downsizing to 0 ps at placement leaves each PE's stage N near -30 ps after the tree, and the tree-stage repair upsizes it again.
     - weak
     - No sizing or flavour change runs at placement. The tree stage's repair sizes on propagated clocks, and the leakage recovery (``flow/common/vt_recover.tcl``) runs after it in the tree stage's hook, also on propagated clocks, keeping 25 ps at SS on every path it slows; hold is repaired at FF after it.
     - Setup at SS after the tree and after routing in each leakage run of the attempts record (chosen: +25.0 ps after the tree, +24.8 ps routed), and sign-off's setup of the release run.
   * - G4
     - Found while the plan was carried out, against the pass's finding that RVT keeps the tile's LEF. The abstract obstructs each implant layer in use over the whole die, so a tile with RVT cells gains ``RVTN`` and ``RVTP`` obstructions in its LEF, and the engine's LEF gains them too: the LEF that the chip's floorplan fixes would change.
     - serious
     - RVT stays out of the tile (``flow/gemm_tile/config.mk``). The tree stage's recovery moves cells with slack from SLVT to LVT, which takes the tile's leakage under release 1.2's without RVT.
     - ``make handoff-check`` failed on the build with RVT (the engine's LEF differed from release 1.2's digest, and equalled it with the two obstructions taken out), and passes in the release run; the tile's LEF equals release 1.3's (attempts record).

The same pass found these sound, and G4 shows the second wrong: RVT keeps the outline, the tile's LEF and the pin plan; the Vt share check (``scripts/vt_share.py``) already counts RVT cells; slower sending cells only add margin to the tile's 0 ps minimum input budget; each tile counts at its own grade's power, so a leaner tile can only lower the engine's power and static drop; the SLVT share has wide margin; and shift mode and the 800 MHz grade are covered by closing the one layout at 1.111 ns.

Release 1.5 plan: spare cells in both levels
--------------------------------------------

Release 1.5 adds spare cells to the tile and to the engine's own logic, on release 1.4's RTL, outline, pins, grid, constraints and synthesis, so that a later functional fix can be made in metal and vias only.
Release 1.6 is to use them in a metal-only ECO of the engine, judged by sign-off's ``[frozen]`` check with ``base_layers`` kept.
Two passes over the plan hunted failures at limits, errors and mode changes and against the budgets, by reading the plan, the released flow, scripts, constraints, run records, the kit's LEF and Liberty and sign-off's help; they ran no tool.
The trials are in ``runs/2026-12-22_spare_trials.rst`` and the release run in ``runs/2026-12-22_release_1.5.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - One cluster at each PE's centroid cannot give every register a spare within 15 um. A PE is about 11.7 x 29.3 um, so its corners lie 20.5 um from its centroid, and the sum registers behind ``psum_out`` and the bank registers behind the ``wt_*`` pins lie at those ends.
     - serious
     - Two clusters per PE, at the centroids of its north and south halves as placed, with the edge registers counted with the PE that they feed. The placed PEs spread wider than their share of the tile, so these 20 alone left registers 16.9 um from any cluster, and the placement hook adds clusters, farthest register first, until every register has one within 12.5 um: 28 clusters in all (``flow/common/spares.tcl``).
     - The spare inventory check's reach figure for the routed tile, 12.8 um at most, and the trials record for the 20-cluster attempts.
   * - H2
     - A spare flop whose clock pin is tied must be wired onto a leaf clock net in the metal-only ECO. A 50 um stub adds about 10 fF and slows a leaf buffer at FF by about 6 ps, so every sink on it captures later, against hold margins of +0.8 ps (engine) and +3.8 ps (tile), and a metal-only change cannot add a delay cell.
     - serious
     - Each spare flop's clock pin is connected before the tree is built, so the tree builder balances it as a sink: ``core_clk`` in the tile and the core domain, and one ``fabric_clk`` and one ``core_clk`` flop in the clusters of the AHB slave and the CDC bridge. D, SI and SE stay tied and the flop stays free of dont_touch. Every cluster also holds one delay cell (HB1xp67).
     - The inventory check traces each spare flop's clock to its port; clock latency, skew and tile pin spread, and hold at FF of both levels, in the release run.
   * - H3
     - Release 1.6's ``[frozen]`` start would be a rebuild of release 1.5, not the layout that the chip tapes out. A rebuild that differs by one moved cell would pass ``base_layers`` against itself while its GDS needs new base masks, and the engine's LEF digest says nothing about cell positions.
     - serious
     - The release commits a digest of each level's base (every instance's name, master, location, orientation and status, fill and taps included) in ``views/release_1.5/``, written by ``scripts/base_digest.tcl`` and ``scripts/base_digest.py``. ``make handoff-check`` compares the built databases with it, and the engine's manifest names both digests.
     - ``make handoff-check`` in the release run; ``tests/scripts/test_base_digest.py`` fails a database with one cell moved by one site, one with a master changed and one with a cell removed.
   * - H4
     - Exempting flops from the scan and placed-design checks by the ``spare_`` prefix would hide a spare flop that a later ECO uses as a functional register with SI and SE still tied, since a used spare keeps its name under ``[frozen]``.
     - weak
     - A flop counts as an unused spare only while D, SI and SE are on tie nets and its output is unloaded. Any other flop must be on a chain or listed in the level's committed list of used spares (``flow/gemm_tile/spares_used.txt``, ``flow/gemm_engine/spares_used.txt``), which the inventory check, the tile's placement check and the scan shift check read.
     - ``tests/scripts/test_spare_inventory.py`` and ``tests/scripts/test_scan_shift_spares.py`` fail a spare flop that drives a net, a spare whose input leaves the tie net and a plain flop off the chain, and pass the driving flop once it is listed.
   * - H5
     - The sizing case was understated. Release 1.2's 34 new cells decompose into about 66 cells of spare kinds (22 INV, 23 NAND2, 17 NOR2, 3 AOI22, 1 XOR2 and 4 flops), more than four clusters beside the AHB slave, the CDC bridge, the operand port and job control hold. The area figures were low, and SDF* is on the synthesis dont-use list, so the masters must be named directly.
     - weak
     - The placement hook adds clusters beside those four units until the clusters within 50 um of any of their registers hold the decomposed change with half again as margin (33 INV, 35 NAND2, 26 NOR2, 5 AOI22, 2 XOR2, 6 flops). The masters are named directly in ``flow/common/spare_lib.tcl`` and the area is taken from the kit's LEF.
     - The inventory check's count by kind within 50 um of those units in the release run (11 clusters: 33 INV, 44 NAND2, 44 NOR2, 22 AOI22, 11 XOR2, 22 flops).

The same passes found these sound: the floorplan's 58% figure is counted before spares exist, so it stays at 57.4%; the abstracts are written with bloated obstructions, so neither LEF changes; the clock latency, balance and flat timing scripts collect clocked registers only; the scan stitch runs before spares exist; no fanout limit applies to the tie cells; the tile's leakage with spares stays near 26.1 uW; and about 30 engine clusters at 50 um fit the strips and channels.
Two points were found while the plan was carried out. The kit's dont_touch on a spare or its tie net stops ``connect`` and ``disconnect`` in the router (ODB-0369, ODB-0372), so an ECO must clear it on the cells and nets that it rewires (``doc/integration.rst``, Spare cells). And a name of the form ``spare_<cluster>_<kind><n>`` is ambiguous where the kind ends in a digit (``sdfhx10``), which the first inventory run showed as two flops on the wrong clock, so the index follows an underscore.

Release 1.6 plan: a metal-only ECO of the engine
------------------------------------------------

Release 1.6 adds ``STATUS.START_REFUSED`` and ``ID`` 0x45524703 on release 1.5's routed engine in metal and vias only, wired onto the engine's spare cells, and is judged by sign-off's ``[frozen]`` check with the base layers, placement, clock tree, pins, outline and M7 to M9 kept.
One pass hunted failures in ordinary operation, at limits, errors and mode changes, and against the budgets, by reading the plan, the released register slave, interface and integration notes, the spare lists and checks, release 1.2's ECO record and sign-off's help; it ran no tool.
It found the four points below, and confirmed that the flag is set at the ``CTRL`` data-phase edge so a ``STATUS`` read after the ERROR response returns it, that an accepted and a refused start cannot meet, that ``hrdata_q[0]`` and ``hrdata_q[17]`` already exist as registers, that both ``fabric_clk`` spare flops are tree sinks, and that the AHB setup paths keep over 300 ps at SS.
The ECO's notes are in ``eco/release_1.6/README.rst``, and its runs in ``runs/2026-12-23_eco_trials.rst`` and ``runs/2026-12-23_release_1.6.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - One list of used spares cannot serve both checks. With only the flop listed, the inventory fails every used gate (its inputs are off the tie nets); with the gates listed too, the scan shift check stops on names that are no scan flop.
     - serious
     - The ECO writes two lists into its results: every spare it uses, for the inventory, and the spare flops alone, for the scan shift check (``eco/eco.mk``, ``CHECKS_ENGINE_SPARES_USED`` and ``CHECKS_ENGINE_SPARE_FLOPS_USED`` in ``tools/checks.mk``). Release 1.5's own lists stay empty. A listed name that is no spare fails the inventory, and one that is no spare flop fails the scan check. The engine has no placement check that reads a list; the tile's (``flow/common/check_floorplan.tcl``) would still excuse a listed name that is no spare, and is not run on the ECO.
     - The inventory and scan shift checks on the ECO's engine in the release run; ``tests/scripts/test_spare_inventory.py`` fails an unlisted used gate and passes it listed, and ``tests/scripts/test_scan_shift_spares.py`` fails a listed non-spare and a listed combinational spare.
   * - J2
     - The clusters within 50 um of the four control units hold exactly the 33 INVx1 that the H5 bar needs, so the first inverter that the ECO binds there fails the inventory on the ECO's engine.
     - serious
     - H5 keeps its bar (with the margin) on release 1.5's database. On the ECO's database the inventory runs with ``SPARE_CHANGE_BAR=bare``: the unused spares there must still hold release 1.2's change without the margin (22 INV, 23 NAND2, 17 NOR2, 3 AOI22, 1 XOR2, 4 flops), and it reports whether the margin bar is still met. The ECO's inverters are NOR2 gates with joined inputs, so no INVx1 is spent.
     - The inventory's counts by kind on both databases in the release run, with the spares that the ECO used.
   * - J3
     - Routing the opened nets on the routed database lets the router move neighbours and clock trunks; release 1.2's ECO changed 14 nets it never opened. One M7 segment or V7 cut moved near the slave would fail ``[frozen]``, and a metal-only fix cannot take it back.
     - serious
     - Only the nets whose pins change are routed, at M2 to M6, with every other signal net's wiring held as special wiring of its own shapes during the route and given back after it, in the ECO's own session (the router reads and routes the database without trouble here, and a DEF round trip would lose the spare plan and the dont_touch marks). ``eco/upper_layers.py`` compares M7, V7, M8, V8 and M9 with release 1.5's DEF before the flow's final stage and the GDS merge, and stops the build on a difference.
     - ``[frozen]`` with ``layers`` M7, V7, M8, V8 and M9 at both ECO configurations, and ``nets_rerouted`` against the 18 nets that the ECO opens (a goal of the configurations); ``tests/scripts/test_upper_layers.py`` fails an M7 wire moved or added and a V7 via moved.
   * - J4
     - CI ran only lock, design and bench of an ECO configuration, so a bench patch that stopped checking ``ID`` bit 0 would let a mutant of that bit survive until the release run, and the ECO's mutants beside the engine's would push CI over 20 minutes.
     - weak
     - CI runs the function groups (lock, design, bench, coverage, mutants) on ``gemm_engine_eco``, whose RTL and bench are the engine's with the patches, in place of the engine's, and lock and design on the engine and on both 900 MHz configurations.
     - CI at release 1.6's commit 3707900, alone on the machine: passed in 864 s, its function groups in 462 s (``runs/runs.rst``).

Derivative plan: the 128-MAC engine in its own outline
------------------------------------------------------

The derivative hardens release 1.6's function at ``PE_COLS`` = 4 as two new levels, ``gemm_tile_c4`` and ``gemm_engine_c4``, in outlines of their own (8 x 16 array, 512-bit south bus, 16 operand beats a block, 128 MACs a cycle, a 256-byte operand stride), with the engine's clocks, modes and budgets at 800 MHz, while every release 1.x configuration keeps building and signing off.
One pass hunted failures at limits, errors and mode changes and against the budgets, by reading the plan, the released specification, interface and integration notes, the package constants, the flow scripts and make includes, the sign-off configurations and the bump script; it ran no tool.
The derivative's runs are ``runs/2026-12-23_c4_trial_synthesis.rst``, ``runs/2026-12-23_level_variables_rebuild.rst``, ``runs/2026-12-23_c4_function.rst``, ``runs/2026-12-23_c4_bump_phases.rst`` and ``runs/2026-12-23_c4_first_pass.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - The flow could not build renamed levels. The tile's view target copied ``gemm_tile.lef`` and ``gemm_tile_*.lib``, ``plan.tcl`` looked for the master ``gemm_tile``, the engine's Liberty library was named ``gemm_engine_<view>``, and the engine's manifest gave version 1.5, both grades and release 1.5's digests and was compared with release 1.2's LEF. Every edit to those shared scripts also changes release 1.5's stage inputs, so make rebuilds it, and release 1.6's ECO stops unless the rebuild still matches its base digest.
     - serious
     - Each derivative level has its own configuration and make include (``flow/gemm_tile_c4``, ``flow/gemm_engine_c4``): design name, build folder, core size, tile master, view and library names, version 1.0, 800 MHz only, no compared release and no base digests yet. The shared scripts read the level names from variables whose defaults are the released values (``TILE_NAME``, ``ENGINE_NAME``, ``ENGINE_TILE_MASTER``, ``ENGINE_LIBRARY``, ``ENGINE_VERSION``, ``ENGINE_BASES``, ``ENGINE_COMPARED``, ``GRADES``, ``LAYOUT_CORE_PERIOD``).
     - ``make handoff`` from a clean clone of commit 9d6faf9, which added the variables, rebuilt release 1.5 to its committed base digests (29,898 and 158,767 instances) and release 1.6's views equal to the release run's but for their commit lines and GDS dates (``runs/2026-12-23_level_variables_rebuild.rst``). The same command at commit f78228a, before the derivative's layouts, passed again with the same base digests and view checks (1,666 s).
   * - K2
     - The locked bench is release 1.5's. Its ``STATUS`` compares mask bits 16:0, and the flag's model, the ``ID`` read and the fabric reset's refused start are only in release 1.6's bench patch, so a derivative with ``START_REFUSED`` stuck at 0 would pass all 12 runs.
     - serious
     - The derivative's bench is the locked bench, then release 1.6's bench patch, then the derivative's own (``derivative/bench.patch``: the top's name and ``ID``). The tile's bench gets a patch of the same kind (``derivative/tile_bench.patch``: ``Columns`` = 4). The vectors come from the model and the tile case generator at four columns (``--pe-cols 4``), and the released vectors stay as they are.
     - ``make c4-bench`` passed all 12 runs, both workload runs at 98.39% of the peak rate, and ``make c4-stuck-refused`` failed 6 of 12 runs on a copy with ``START_REFUSED`` stuck at 0 (``core_reset``, ``fabric_reset``, ``reset_outstanding``, ``errors``, ``ahb``, ``stray``). Sign-off's mutants caught 27 of 30 and 18 of 20 in control logic at the engine and 30 of 30 and 19 of 20 at the tile (``runs/2026-12-23_c4_function.rst``).
   * - K3
     - The engine's bump model held the release's worst phases. Abutted derivative engines step through the 50 um grid by about 14.4 um in x and 8.9 um in y, so every phase occurs, and the phase moved the released engine's drop by 0.6 to 0.7 points of the 2.5% limit. ``make engine-bumps`` also wrote the file that every release 1.x engine configuration includes.
     - serious
     - The worst-phase scan is repeated on the derivative's routed grid with sign-off's own drop check (``scripts/bump_phase_scan.py``), and its phases go to a bump file of the derivative's own, ``signoff/gemm_engine_c4.bumps.toml``, which ``ENGINE_BUMPS`` and ``ENGINE_BUMP_OPTIONS`` in ``flow/gemm_engine_c4/level.mk`` name. ``signoff/gemm_engine.bumps.toml`` is unchanged.
     - 26 sign-off runs of ``power`` and ``ir`` over the x and y phases of both rails found VDD at (37 + 50i, 47 + 50j) um and VSS at (34.832 + 50i, 17 + 50j) um, 1.71% and 1.77% against the released phases' 1.64% and 1.50%, and a confirm run on the new file gave the same (``runs/2026-12-23_c4_bump_phases.rst``). The engine's whole sign-off on the new file passed with the same two figures (``runs/2026-12-23_c4_first_pass.rst``), and no released bump file or configuration changed, so their record checks are as before.
   * - K4
     - Until the outline goals join the locked limits, the only outline check was the 58% ceiling. A derivative tile that kept the released 58.374 x 58.590 um core would pass every check at 46.3%, and the engine built on it would come out at 96,037 um2, not about 81,700.
     - serious
     - The derivative's floorplan check also fails a netlist that fills less than 57% of its core (``TILE_MIN_UTILIZATION`` in ``flow/gemm_tile_c4/config.mk``). The core is 52.110 x 52.380 um, 58.0% of the trial netlist, and the engine that ``plan.tcl`` derives from it is 262.656 x 308.880 um (81,129.2 um2). The outline goals join the locked limits at the review after this work.
     - The floorplan check passed the derivative's placed tile at 58.0% (``make c4-tile-check``), and ``tests/scripts/test_floorplan_ceiling.py`` fails the released core at 46.3% (``runs/2026-12-23_c4_trial_synthesis.rst``).
   * - K5
     - CI at release 1.6 took 864 s, 462 s of it in the function groups. The derivative's function groups, its tile through placement, equivalence and two early runs would add about 570 s, about 24 minutes in all.
     - weak
     - CI keeps lock, design and bench on every configuration and runs coverage and mutants on the derivative's two configurations, whose RTL is the newest, in place of the ECO's and the released tile's, whose RTL is frozen and whose release runs hold every group.
     - CI from a clean clone of commit d95e8d3 with an empty HOME, alone on the machine, passed in 846 s, its function groups in 477 s (``runs/runs.rst``).
