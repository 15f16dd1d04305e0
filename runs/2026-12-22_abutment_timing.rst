Timing of two abutted engines from the hand-off views
=====================================================

Check: ``scripts/abutment_timing.tcl`` (``make -f tools/checks.mk check-abutment``, part of ``make handoff-check`` at each grade from the commit after e79e243), in OpenSTA, on the views of the rebuild of commit e79e243 (``2026-12-22_rebuild_1.3.rst``), whose layout equals release 1.3's.
The check builds a netlist of two engines, a west of b, joins a's 130 east-stream outputs to b's west inputs and b's ``west_act_ready`` to a's ``east_act_ready`` with no wire between the abutted pins, reads one corner's Liberty view, and drives both ``core_clk`` pins with the same ideal edge, with the engine SDC's uncertainty (38 ps setup, 8 ps hold) and cell derates (0.95 / 1.05).
It passes when all 131 receiving pins are timed in each direction and no slack is negative.
The figures below came first from the check run by hand on those views, and again, equal, from ``make handoff-check`` at commit f9b4454 on the rebuild's build folder, which passed whole (manifest, LEF and pins against release 1.2's, pin offsets, views against routed timing, clock latency, and the abutment check, at both grades) in 12 minutes.

Worst slacks in ps:

=================  ============  ===========  ============  ===========
Grade, corner      a to b setup  a to b hold  b to a setup  b to a hold
=================  ============  ===========  ============  ===========
800 MHz, SS        +379.2        +295.9       +343.3        +320.7
800 MHz, FF        +770.2        +148.3       +733.8        +183.5
900 MHz, SS        +240.2        +295.9       +204.3        +320.7
900 MHz, FF        +631.2        +148.3       +594.8        +183.5
=================  ============  ===========  ============  ===========

All 130 + 1 pins were timed in every run, and all four runs passed.
With b's clock later than a's by s, a-to-b hold and b-to-a setup lose s; with b's clock earlier, a-to-b setup and b-to-a hold lose it.
So the pair closes with b's ``core_clk`` up to 148.3 ps later than a's or up to 183.5 ps earlier, at both grades; both bounds are hold at FF.

Seen to fail: the same check at FF and 1.111 ns with b's clock 160 ps late (``SKEW_PS=160``) failed with a-to-b hold at -11.7 ps, which is 148.3 - 160, and exit 1.
``tests/scripts/test_abutment_timing.py`` (in ``make script-test``, part of CI) runs it on a hand-made view: a pair that meets timing passes with the slacks worked out by hand, and a view too slow for setup, one too fast for hold, a skew beyond the margin, a pin order with a west pin missing and a view with an input that has no timing arc each fail.

Not done: the check models no wire between the pins and no clock skew of the chip's own; no flat timing of two engines' netlists with their SPEF was run.
