# DEF and netlist of the placed design, for sign-off's early run and the equivalence check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/3_place.v
