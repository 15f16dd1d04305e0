Release 1.3 rebuilt on a newly set-up machine
=============================================

Run: ``make signoff handoff RELEASE=1`` in a fresh clone of commit e79e243 (release 1.3's commit 0a0e075 with only documents, run records and CI's core shares changed after it), with an empty build folder, on a machine set up anew, with the same thread counts as the release run (8 for the layout, 7 for each of two sign-off runs side by side).
It ended with exit 0 after 3,883 s (1 hour 5 minutes; the release run took 4,597 s on the earlier machine, with CI running beside it).

- SIGNOFF PASS at all four configurations: ``gemm_tile`` and ``gemm_tile_900`` 28 checks each, ``gemm_engine`` and ``gemm_engine_900`` 30 each, under the release bars.
- Sign-off's ``record`` check passed 16 of 16 items at each configuration against ``runs/signoff.csv``, so every recorded figure equals release 1.3's: tile setup +232.0 / +93.0 ps, hold +2.2 ps; engine setup +172.0 / +33.0 ps, hold +0.2 ps; power 6.672 / 7.496 mW (tile) and 126.45 / 141.64 mW (engine), at 1.25 / 1.111 ns.
- Every own check passed with the release record's figures: flat timing setup +151.6 / +12.6 ps at SS, hold +1.7 ps at FF, tile-to-tile hold +38.9 ps, shift +855.0 / +716.0 ps; ``core_clk`` insertion 372.9 ps at most at SS with 40.7 ps of skew, tile pins within 4.3 ps (SS) and 9.2 ps (FF); views within 0.8 ps of routed timing at SS, TT and FF; SLVT 14.1% tile, 1.8% engine's own, 13.1% whole; scan shift through 2 + 9 chains; four-state reset check; the manifest, and the LEF and pin order equal to release 1.2's.

The layout flow, sign-off and the project's checks therefore gave the same results from the committed files on a second machine.
