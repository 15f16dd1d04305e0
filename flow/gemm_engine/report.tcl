# Figures of one saved stage for STATUS.txt

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Cells of the engine's own, without fill, taps and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free [expr {$core_area - $macro_area}]

set lines {}
lappend lines [format "%s at %s" $::env(DESIGN_NAME) $stage]
lappend lines [format "cells %d, SLVT %.1f%%, cell area %.0f um2, %.1f%% of the core outside macros" \
    $cells [expr {100.0 * $slvt / max($cells, 1)}] $area [expr {100.0 * $area / $free}]]
foreach corner $::env(CORNERS) {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Clock arrival at the 16 tile clock pins
# The late arrivals come from the slow corner and the early ones from the fast corner.
if {[string index $stage 0] >= 4} {
    set tile_master [expr {[info exists ::env(ENGINE_TILE_MASTER)] ? $::env(ENGINE_TILE_MASTER) : "gemm_tile"}]
    set late {}
    set early {}
    foreach tile [get_cells -filter "ref_name == $tile_master" *] {
        set pin [get_pins -of_objects $tile -filter "name == core_clk"]
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    lappend lines [format "tile clock pins: late %.1f to %.1f ps, early %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[string index $stage 0] >= 4} {
    foreach corner $::env(CORNERS) {
        report_clock_latency -include_internal_latency -corner $corner
        report_clock_skew -corner $corner
    }
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
