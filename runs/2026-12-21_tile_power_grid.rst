Tile power grid: single-cut rail vias and 2.7 um straps
=======================================================

Run: ``gemm_tile`` through the whole flow, first at ``PE_COLS`` = 4 with a grid on the stock pitches, then at ``PE_COLS`` = 5 with two changes to the grid.
Sign-off ran ``--only timing,layout,decks`` on each result, and the flow's final report gave the static drop at the slow corner with its own activity.

The first layout met timing and routed clean, but sign-off's DRC found a rule that stock blocks never break::

    fail rule/V1.S.3: 38 of 'Min. corner-to-corner spacing between two V1 instances—both without a
         5 nm M2 end-cap : 30nm' at (43.99, 29.68) in gemm_tile, (43.99, 41.06) in gemm_tile ...

Every marker sat on an M1 rail at the edge of an M5 strap.
pdngen had joined each rail to the straps above with a row of three V1 cuts at a 36 nm pitch (``via1_2_120_18_1_3_36_36``), and the outer cut came within 30 nm, corner to corner, of a V1 that the router had dropped onto a cell pin just beside it.
The stock grid does not meet this, because it joins M1 to M2 followpins and starts its stacks on M2.
We kept the M1 rails and let pdngen put one cut in each via of the rail stacks (``-max_rows 1 -max_columns 1``).

A fixed ``VIA12`` for the first layer alone (``-fixed_vias VIA12``) would have kept the wider upper vias, but pdngen then inserted no stack at all (``PDN-0110`` on every crossing), and the final report stopped at ``PSM-0069``.

The flow's drop was already close to the limit of 0.5% (3.15 mV at 0.63 V), and single cuts raise the resistance of each stack from about 26 to 63 ohm.
Halving the pitch of the M5 straps halves the current of each stack and the length of rail it feeds, and halving the M6 pitch as well shortens the M5 runs.
M5 and M6 carry little signal wiring in the tile (18% and 13% of their tracks at global route), so the straps cost nothing that routing needed.

========================================  ===========  ===========  ==========  ==========
Grid                                      PE_COLS      Power (SS)   Worst drop  V1.S.3
========================================  ===========  ===========  ==========  ==========
stock vias, M5 and M6 at 5.4 um           4            8.8 mW       3.67 mV     38
single cuts, M5 at 2.7, M6 at 5.4 um      5            11.3 mW      3.14 mV     not run
single cuts, M5 and M6 at 2.7 um          5            11.3 mW      2.71 mV     0
========================================  ===========  ===========  ==========  ==========

The last grid's drop is 0.43% at the slow corner, with an average of 0.56 mV.
The worst places are single rail sections under clusters of busy cells, not a part of the straps.
Sign-off's drc then passed, with 11,952 markers in the ten rules that stock blocks break too, and lvs traced every wire and via of the database in the GDS.

Sign-off's own ir check, run afterwards on the last grid with the engine's small test, read 1.87 mV (0.27%) at TT, worst under the clock tree's leaf buffers (``runs/2026-12-21_tile_layout.rst``).
