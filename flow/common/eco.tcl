# Post-route ECO on the routed and filled database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/hold_repair.tcl

set routed $::env(RESULTS_DIR)/5_3_fillcell.odb
set result $::env(RESULTS_DIR)/5_route.odb
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set drc_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt
read_db $routed
set block [ord::get_db_block]

# Constraints
# The level's own SDC is read on the built tree, as the tree hooks read it. It leaves scan_en
# free, so that shift and functional paths are both timed.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Slack under these margins (in the library's time unit) counts as failing.
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 0}]

# Extraction, one SPEF for each corner
# The platform's rules hold a single model, so every corner is extracted with model 0.
proc extract_corners {stem} {
    define_process_corner -ext_model_index 0 X
    foreach corner $::env(CORNERS) {
        set spef $::env(OBJECTS_DIR)/${stem}_$corner.spef
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

proc timing_figures {} {
    set figures {}
    foreach corner $::env(CORNERS) {
        dict set figures $corner setup [worst_slack -max -corner $corner]
        dict set figures $corner hold [worst_slack -min -corner $corner]
        dict set figures $corner setup_tns [total_negative_slack -max -corner $corner]
        dict set figures $corner hold_tns [total_negative_slack -min -corner $corner]
    }
    dict set figures setup_ends [sta::endpoint_violation_count max]
    dict set figures hold_ends [sta::endpoint_violation_count min]
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures cap [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    return $figures
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc fails {figures setup_margin hold_margin} {
    foreach corner $::env(CORNERS) {
        if {[dict get $figures $corner setup] < $setup_margin || [dict get $figures $corner hold] < $hold_margin} {
            return 1
        }
    }
    expr {[dict get $figures slew] + [dict get $figures cap] + [dict get $figures fanout] > 0}
}

# Timing as routed
extract_corners eco_before
set before [timing_figures]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report [open $report_file w]

# Figures as routed
foreach corner $::env(CORNERS) {
    set line [format "%-6s as routed: setup WNS %.2f, TNS %.2f; hold WNS %.2f, TNS %.2f" $corner \
        [dict get $before $corner setup] [dict get $before $corner setup_tns] \
        [dict get $before $corner hold] [dict get $before $corner hold_tns]]
    puts "ECO: $line"
    puts $report $line
}
set line [format "as routed: %d setup and %d hold violating endpoints, %d slew, %d capacitance and %d fanout violations" \
    [dict get $before setup_ends] [dict get $before hold_ends] [dict get $before slew] \
    [dict get $before cap] [dict get $before fanout]]
puts "ECO: $line"
puts $report $line

if {![fails $before $setup_margin $hold_margin]} {
    puts "ECO: nothing to fix (setup margin $setup_margin, hold margin $hold_margin), so the routed database passes on unchanged"
    puts $report "Nothing to fix: 5_route.odb is 5_3_fillcell.odb unchanged."
    file copy -force $routed $result
} else {
    # State before the repair
    set masters {}
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    set pins_before {}
    foreach net [signal_nets $block] {
        dict set pins_before [$net getName] [net_pins $net]
    }

    # Repair
    # Sizing and buffering alone: no pin swaps, logic rebuilds or gate copies on routed logic.
    remove_fillers
    global_route -start_incremental
    repair_design_helper
    # Setup first, then hold on the ends that miss the margin (hold_repair.tcl)
    repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin \
        -skip_pin_swap -skip_gate_cloning -verbose
    project_repair_hold -setup_margin $setup_margin -hold_margin $hold_margin \
        -skip_pin_swap -skip_gate_cloning -verbose

    # Changed cells
    set inserted {}
    set resized {}
    set removed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        if {![dict exists $masters $name]} {
            lappend inserted $inst
        } elseif {[dict get $masters $name] ne $master} {
            lappend resized $inst
        } else {
            lassign [dict get $places $name] x y status
            $inst setLocation $x $y
            if {$status ni {FIRM LOCKED FIXED COVER}} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    dict for {name master} $masters {
        if {[$block findInst $name] eq "NULL"} {
            lappend removed [list $name $master]
        }
    }

    # Legalization
    # Cells that kept their master are locked at their routed place, so only new and resized
    # cells move.
    if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
        set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
            -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    }
    detailed_placement
    set moved 0
    foreach inst $locked {
        lassign [dict get $places [$inst getName]] x y status
        if {[$inst getLocation] ne [list $x $y]} {
            incr moved
        }
        $inst setPlacementStatus $status
    }
    if {$moved > 0} {
        error "ECO: legalization moved $moved cells that kept their master"
    }
    check_placement -verbose

    # Nets to route again: those whose pins changed, and those of new and resized cells
    set touched {}
    foreach inst [concat $inserted $resized] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    set rerouted {}
    foreach net [signal_nets $block] {
        set name [$net getName]
        if {[dict exists $touched $name] || ![dict exists $pins_before $name]
            || [dict get $pins_before $name] ne [net_pins $net]} {
            lappend rerouted $name
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    global_route -end_incremental

    # Detailed routing
    set route_args [list -output_drc $drc_file -verbose 1]
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    if {[catch {detailed_route {*}$route_args} error]} {
        # On ASAP7 the router can stop with DRT-1231 (a pin without access point) on nets that
        # the ECO did not touch. Routing every signal net again from the kept guides cures it.
        if {![string match *DRT-1231* $error]} {
            error $error
        }
        puts "ECO: detailed_route stopped with DRT-1231, so every signal net is routed again"
        foreach net [signal_nets $block] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        set rerouted [lmap net [signal_nets $block] {$net getName}]
        detailed_route {*}$route_args
    }
    if {![design_is_routed]} {
        error "ECO: nets are left unrouted"
    }

    # DRC markers left by the router
    set drc_count 0
    if {[file exists $drc_file] && [file size $drc_file] > 0} {
        set handle [open $drc_file]
        set drc_count [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
        if {$drc_count == 0} {
            error "ECO: $drc_file is not empty, but no violation could be read from it"
        }
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

    # Fill and supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # Timing after the repair
    extract_corners eco_after
    set after [timing_figures]
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # Changes
    foreach inst $inserted {
        set line "inserted [$inst getName] [[$inst getMaster] getName]"
        puts "ECO: $line"
        puts $report $line
    }
    foreach inst $resized {
        set line "resized [$inst getName] [dict get $masters [$inst getName]] -> [[$inst getMaster] getName]"
        puts "ECO: $line"
        puts $report $line
    }
    foreach entry $removed {
        set line "removed [join $entry]"
        puts "ECO: $line"
        puts $report $line
    }
    foreach name $rerouted {
        puts "ECO: rerouted $name"
        puts $report "rerouted $name"
    }
    set summary [format "ECO: %d inserted, %d resized, %d removed, %d nets rerouted, %d DRC violations after routing" \
        [llength $inserted] [llength $resized] [llength $removed] [llength $rerouted] $drc_count]
    puts $summary
    puts $report $summary

    # Before and after
    set lines {}
    foreach corner $::env(CORNERS) {
        lappend lines [format "%-6s setup WNS %8.2f -> %8.2f, TNS %9.2f -> %9.2f; hold WNS %8.2f -> %8.2f, TNS %9.2f -> %9.2f" \
            $corner [dict get $before $corner setup] [dict get $after $corner setup] \
            [dict get $before $corner setup_tns] [dict get $after $corner setup_tns] \
            [dict get $before $corner hold] [dict get $after $corner hold] \
            [dict get $before $corner hold_tns] [dict get $after $corner hold_tns]]
    }
    foreach {key label} {setup_ends "setup violating endpoints" hold_ends "hold violating endpoints"
        slew "slew violations" cap "capacitance violations" fanout "fanout violations"} {
        lappend lines [format "%s %d -> %d" $label [dict get $before $key] [dict get $after $key]]
    }
    foreach line $lines {
        puts "ECO: $line"
        puts $report $line
    }
    if {[fails $after $setup_margin $hold_margin]} {
        puts "ECO: WARNING failures remain after the repair"
        puts $report "Failures remain after the repair."
    }
    write_db $result
}
close $report
