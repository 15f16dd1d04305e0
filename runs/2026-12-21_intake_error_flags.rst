Intake error flags past a full list
===================================

A review of the interface specification against the RTL found that the intake set both error bits for a word that arrives after 256 kept words with a token block smaller than the last kept word's.
The interface specification (section List build) says such a word is dropped and sets ``ERR_OVERFLOW`` only, whatever its token block, and the reference model does the same.
In ``rtl/asg_intake.sv`` the order error was taken on ``in_valid_q && out_of_order`` without looking at ``full``, so a late out-of-order word set ``ERR_ORDER`` as well.
This is finding S6 of the design review.

No test showed it, because the old ``errors`` case had early out-of-order words, so ``ERR_ORDER`` was expected anyway, and every word after the 256th kept one was in order.
We changed ``model/gen_cases.py`` so that the ``errors`` case keeps its first 256 words in order (token blocks 100 to 453) and then sends 44 more, 15 of them out of order, the last one with token block 5 and ``LAST``.
The case now expects ``ERR_OVERFLOW`` alone (``cfg.hex`` word 2 is 2).
To keep ``ERR_ORDER`` checked in the testbench, the ``small`` case gained one out-of-order word (its fifth, token block 0 after 1), so it expects ``ERR_ORDER`` with the same six blocks.
The model test ``test_overflow_hides_order`` builds 256 words with token blocks 100 to 355, then token block 5 with ``LAST``, and requires 256 blocks, 257 words taken and ``ERR_OVERFLOW`` alone.

Failing run
-----------

Run: ``signoff run signoff/gemm_engine.toml --only design,bench -j 4 --out build/intake-fix/before`` at commit 1ec1b40, with the new cases and the frozen RTL.

.. code-block:: text

   PASS  design       14 of 14 items passed, 23 s
   FAIL  bench        15 of 16 items passed, 58 s
           fail run/test=errors: BENCH FAIL: 3 errors

From the log of the ``errors`` run:

.. code-block:: text

   [2053.89 ns] ERROR STATUS 0001003a at the end of a job, expected 0001002a
   [15940.83 ns] ERROR STATUS 0001003a at the end of a job, expected 0001002a
   [29827.77 ns] ERROR STATUS 0001003a at the end of a job, expected 0001002a

The difference is bit 4, ``ERR_ORDER``.
It shows at the end of the build and of both walks, because the error bits describe the list until the next build.
The ``small`` and ``reset_outstanding`` runs passed, so the frozen RTL sets ``ERR_ORDER`` for an early out-of-order word as the new ``small`` case expects.

Fix and passing run
-------------------

The fix adds ``!full`` to the condition that sets ``err_order`` (commit 0133085), so only a word dropped while the list still has room counts as out of order.
Nothing else in the intake changes, and the kept words, their count and ``ERR_OVERFLOW`` behave as before.

Run: ``signoff run signoff/gemm_engine.toml --only design,bench,coverage,mutants -j 4 --out build/intake-fix/after`` at commit 0133085.

.. code-block:: text

   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  mutants      2 of 2 items passed, 811 s
   figures: bench_mac_utilization_pct=98.31

The report gives lines at 99.155% (704 of 710), branches at 99.43% (349 of 351), all mutants at 27 of 30 caught and control mutants at 18 of 20.
The survivors are the five of the frozen RTL's report, none of them in the intake.
The first column below is from the report of the engine's last full sign-off, which passed on the frozen RTL with the old cases (``build/signoff/gemm_engine``).

============================  =======================  =======================  ======================
Figure                        Frozen RTL, old cases    Frozen RTL, new cases    Fixed RTL, new cases
============================  =======================  =======================  ======================
Bench items                   16 of 16                 15 of 16                 16 of 16
``errors`` run                pass                     fail, 3 errors           pass
Lines                         704 of 710               not run                  704 of 710
Branches                      349 of 351               not run                  349 of 351
Mutants, all (bar 85%)        27 of 30                 not run                  27 of 30
Mutants, control (bar 70%)    18 of 20                 not run                  18 of 20
MAC utilization, workload     98.31%                   98.31%                   98.31%
============================  =======================  =======================  ======================

The sampled mutants contain none on the intake's error bits, so the mutant figures do not measure this fix.
The ``errors`` run does, as the failing run shows.

Other checks
------------

``python3 -m pytest -q model`` passed 99 tests.
The tile's testbench streams in ``tests/cases/tile`` come from the ``workload`` case, which did not change, and ``model/gen_tile_cases.py`` writes them byte for byte as committed.
``make -C tests/unit all`` passed (PE, tile and wrappers, with their broken copies failing as they must), although none of those benches reads the intake.
The engine's smoke test (``make -C tests/unit/engine``), which holds the intake, passed its lint, its smoke runs and its five broken copies.
In the four-state simulator the ``errors``, ``small`` and ``reset_outstanding`` runs passed on the fixed RTL (the four-state targets of ``tools/bench.mk``).

Not run
-------

Synthesis, equivalence, the gate-level bench runs and the layout were not run on the fixed RTL, and neither were the later sign-off groups, ``frozen`` among them.
The netlists and layouts in ``build/gemm_engine`` still hold the frozen intake, so the engine must be built and signed off again before the fix reaches a release.
The change adds one gate input to the enable of a single flop, so we expect no change in timing or area, but this has not been measured.
