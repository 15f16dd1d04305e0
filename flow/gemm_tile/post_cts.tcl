# Port budgets follow the tree from here on, so the constraints are read again before repair

set ::clock_tree_built 1
source $::env(TILE_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Setup, then hold on the ends that miss the margin, with the delay cells free
source $::env(FLOW_COMMON)/hold_repair.tcl
repair_timing_helper
detailed_placement
check_placement -verbose

# The stage wrote its report before this hook, so it is written again with the repaired figures.
report_metrics 4 "cts final"
