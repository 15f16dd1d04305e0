# Hold repair: the router pads ends that already meet the hold margin unless told not to, and
# these options of its repair_timing tell it so. flow/common/hold_repair.tcl passes them to every
# hold repair of both levels (runs/2026-12-21_hold_repair_baseline.rst). The tree, global-route
# and ECO stages of both levels list this file among their inputs.
export HOLD_REPAIR_OPTIONS := -hold_missed_only
