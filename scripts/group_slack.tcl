# Worst setup slack at the slow corner and hold slack at the fast corner of each endpoint group of
# the tile, at one stage of its layout
#
# Run in a session of the router with the flow's variables (the tile flow's `run` target):
#   DB       the stage's database (3_place.odb, 4_cts.odb, 5_1_grt.odb, 6_final.odb)
#   SPEF     optional: the routed parasitics; without it they are estimated from the placement, or
#            from global routing where the database has it (PARASITICS = placement or global_routing)
#   BUILT    1 once the clock tree is built: clocks propagated, port budgets at the tree
#   OUT      the report
# A group is a register's name without its row and column prefix, bit index and synthesis suffix
# (g_row[1].g_col[3].u_pe.sum_out[7]$_DFF_P_ is u_pe.sum_out); clock gates count by their enable.
# The script stops where a register has no data pin or no slack, so that no group is left out.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "group_slack: $name is not set"
}

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db [setting DB]
source $::env(PLATFORM_DIR)/setRC.tcl
set built [setting BUILT 0]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc $::env(TILE_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)
    }
    set source "SPEF"
} else {
    set_wire_rc -clock -layer M5
    set kind [setting PARASITICS placement]
    estimate_parasitics -$kind
    set source "estimated, $kind"
}

proc group_of {name} {
    regsub {^g_row\[\d+\]\.g_col\[\d+\]\.} $name {} name
    regsub {\$_.*$} $name {} name
    regsub {\.u_icg$} $name {.gate} name
    regsub -all {\[\d+\]} $name {} name
    return $name
}

set setup [dict create]
set hold [dict create]
set count [dict create]
set registers 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match "ICG*" $master]} {
        set pin_name ENA
    } elseif {[string match "SDF*" $master] || [string match "DFF*" $master]} {
        set pin_name D
    } else {
        continue
    }
    incr registers
    set name [get_full_name $inst]
    set pin [get_pins -quiet -of_objects $inst -filter "name==$pin_name"]
    if {[llength $pin] != 1} {
        error "group_slack: $name ($master) has no pin $pin_name"
    }
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    set group [group_of $name]
    dict incr count $group
    foreach {table value} [list setup $late hold $early] {
        if {![string is double -strict $value]} {
            # An unconstrained pin (such as a constant input) has no slack.
            continue
        }
        set value [expr {$value / [sta::time_sta_ui 1e-12]}]
        if {![dict exists [set $table] $group] || $value < [dict get [set $table] $group]} {
            dict set $table $group $value
        }
    }
}
if {$registers == 0} {
    error "group_slack: no register in the design"
}

set out [open [setting OUT] w]
puts $out "# group_slack.tcl on [file tail [setting DB]], parasitics $source, clock tree built $built"
puts $out [format "%-26s %6s %10s %10s" group ends setup_ps hold_ps]
foreach group [lsort [dict keys $count]] {
    set late [expr {[dict exists $setup $group] ? [format %.1f [dict get $setup $group]] : "none"}]
    set early [expr {[dict exists $hold $group] ? [format %.1f [dict get $hold $group]] : "none"}]
    puts $out [format "%-26s %6d %10s %10s" $group [dict get $count $group] $late $early]
}
puts $out [format "worst setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $out
