900 MHz grade, attempt 1: the tile synthesized at the grade's period
======================================================================

Question: how far is release 1.2's layout from a ``core_clk`` period of 1.111 ns, where do its paths lose the time, and what closes it without moving a register?

Runs: OpenSTA on release 1.2's routed tile and engine (release 1.2's run, commit f545c79) with the constraints of this commit's parent timed at 1.111 ns; then three tile layouts from the folded RTL (commit b1b46ed) at 1.111 ns with different synthesis settings, each on 4 threads in a scratch build folder, and the engine on the chosen tile.
Figures are from OpenSTA on each routed tile's netlist and SPEF with the sign-off SDC (``func``, clock tree built, 5% OCV, 38 ps setup and 8 ps hold uncertainty): setup at SS, hold at FF.
The first three layouts sized the die from the netlist, as the floorplan script then did; the last row is the same netlist on the released outline, which the floorplan now fixes (below).

Release 1.2 at 1.111 ns
-----------------------

The routed tile of release 1.2 misses 1.111 ns by 84.9 ps (TNS -20,864 ps over the tile), in each of the three pipeline stages of every PE:

==========================  ================  ==================================================================
Endpoint group (worst)      Slack at 1.111    Path
==========================  ================  ==================================================================
``u_pe.sum_out`` (stage N)  -84.9 ps          ``align_sub`` to ``sum_out[20]``: 33 cells, 20 of them SLVT; add, LZA, normalize, round
``u_pe.product_exp`` (M)    -79.9 ps          ``act_bank[1]`` through the bank select into a ripple of 20 ``FAx1`` carries to ``product_exp[8]``
``u_pe.align_small`` (A)    -56.3 ps          ``sum_out[26]`` of the row above, through the magnitude compare (five ``OA222x2`` in a row) and the shifter
``u_pe.product_frac``       +58.7 ps
==========================  ================  ==================================================================

Cell delay is most of each path (wires on these nets add 1 to 3 ps a stage); the launch clock of the worst path arrives 30 ps after the capture clock, because ``align_sub`` sits behind its PE's gate and two buffer levels and ``sum_out`` behind one.
Every stage misses, so useful skew between stages cannot close the gap, and a new pipeline register would move registers, which this release does not allow.
Synthesis had built the adders for 1.25 ns: it reports the clock met by its layout estimate and notes that a build for speed would have some 350 ps to spare, since it trades spare time for area.

The engine's own paths were 2 ps short of being tight at 1.111 ns in release 1.2 (+140.8 ps at 1.25 ns); its worst are the operand port inputs (815 ps budget).

Tile layouts at 1.111 ns
------------------------

=====================================  ===========  ========  ===========  =========  ============  =============
Synthesis                              SLVT, synth  Setup SS  Hold FF      SLVT, final  Die (um)     Hold cells
=====================================  ===========  ========  ===========  =========  ============  =============
release 1.2 (1.25 ns, leak price 0.04) 10.8%        -84.9     +3.6         10.8%      59.454 x 59.670  285
1.111 ns, leak price 0.04              11.5%        +27.7     (a)          3.5%       60.102 x 60.480  270
1.111 ns, aim 0.92, leak price 0.04    15.7%        +57.9     (b)          3.8%       60.966 x 61.290  292
1.111 ns, aim 0.92, leak price 0.01    30.1%        stopped: over the 28% share in the synthesis script
1.111 ns, aim 0.92, leak price 0.025   20.4%        +88.4     +3.9         8.4%       60.804 x 61.290  (b)
same, released outline (chosen)        20.4%        +87.5     +3.1         14.1%      59.454 x 59.670  233
=====================================  ===========  ========  ===========  =========  ============  =============

(a) not read with the port budgets referred to the built tree, so left out; (b) not counted.
"aim" is the share of the period that synthesis builds for (``tools/synth.tcl``); the layout stretched release 1.2's paths well beyond synthesis's estimate, so 92% leaves the layout its margin.
SLVT at synthesis is the script's count of the synthesized netlist; the final share counts the routed tile's logic cells, after the repair has swapped cells back where they have slack.
Hold cells are the instances the hold repair named ``hold*`` in the final netlist.

After the change the three stages close with the partial-sum chain last: ``align_small`` +88.4 ps (``sum_out`` of row 0 to ``align_small`` of row 1, 25 cells, 7 SLVT), ``sum_out`` +94.7, ``product_exp`` +97.3, ``product_frac`` +97.4.

Outline
-------

The floorplan script sized the tile's core from the netlist at 58% utilization, so each new netlist gave a new die (up to 60.966 x 61.290 um, over the 3,548 um2 goal and off the engine's tile pitch).
The tile's outline and pin plan are fixed by the engine, so the floorplan now takes the released core, 58.374 x 58.590 um, and stops if the netlist, with each flop counted as its scan twin, fills more than 62% of it.
The chosen netlist fills 61.0% (2,085.5 um2); release 1.2's filled 58%.
On that outline the tile's LEF equals release 1.2's, and timing moved by under 1 ps.

The engine
----------

Synthesized at 1.111 ns with its usual settings (leak price 0.04, aim 1) and laid out on the chosen tile, the engine reads +31.1 ps setup at SS and +1.7 ps hold at FF (its post-route ECO stage: +30.95 and +1.66), with 477 hold cells (release 1.2: 543); its worst setup path is still ``op_req_ready`` into the operand port's address registers, through one hold buffer.
A trial on an earlier tile netlist (the second row's settings) laid the engine out twice: with its usual settings it read +23.7 ps and 533 hold cells, and with its synthesis aimed at 92% as well +19.0 ps and 905 hold cells, so the engine keeps its settings.
Its LEF and pin order equal release 1.2's apart from the version line (``manifest.py same`` against ``views/release_1.2``).
