# One view of the finished tile (VIEW = lef, slow, typical or fast), each in a session of its own
# With both corners loaded, the fast model would get the slow clock-to-output and hide hold at the top.

set view $::env(VIEW)
set design $::env(RESULTS_DIR)/6_final

if {$view eq "lef"} {
    read_db $design.odb
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
} else {
    foreach library $::env([string toupper $view]_LIB_FILES) {
        read_liberty $library
    }
    read_db $design.odb
    source $::env(PLATFORM_DIR)/setRC.tcl

    # SDC_WITHOUT_DRIVERS keeps the input driver out of every arc of the model.
    set ::clock_tree_built 1
    read_sdc $::env(TILE_SDC)
    read_spef $design.spef
    set_clock_latency -source 0 [all_clocks]

    report_checks -path_delay min_max -format end -group_path_count 3
    write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view.lib
}
