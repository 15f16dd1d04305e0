# Port budgets follow the tree from here on, so the constraints are read again before repair

set ::clock_tree_built 1
source $::env(TILE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Setup, then hold on the ends that miss the margin, with the delay cells free
source $::env(FLOW_COMMON)/hold_repair.tcl
repair_timing_helper

# Leakage: cells with slack move to a slower flavour of the same footprint, on the propagated
# clocks of the built tree, and hold at the fast corner is repaired again after the moves.
source $::env(FLOW_COMMON)/vt_recover.tcl
project_recover_vt
project_repair_hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# The stage wrote its report before this hook, so it is written again with the repaired figures.
report_metrics 4 "cts final"
