# Hand-off views of the routed engine: abstract and pin order, or one corner's Liberty

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(ENGINE_VIEWS)
set view $::env(ENGINE_VIEW)

# Abstract and pin order
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/gemm_engine.lef

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set order [open $views/gemm_engine.pins w]
    puts $order [format "%-24s %-6s %-5s %-5s %10s" pin dir edge layer offset_um]
    set rows {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box yMax] >= [$die yMax]} {
                    set edge north
                    set offset $x
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                    set offset $x
                } elseif {[$box xMin] <= [$die xMin]} {
                    set edge west
                    set offset $y
                } else {
                    set edge east
                    set offset $y
                }
                lappend rows [list $edge $offset [$bterm getName] [string tolower [$bterm getIoType]] \
                    [[$box getTechLayer] getName]]
            }
        }
    }
    foreach row [lsort -index 0 [lsort -index 1 -integer $rows]] {
        lassign $row edge offset name direction layer
        if {$direction eq "inout"} {
            continue
        }
        puts $order [format "%-24s %-6s %-5s %-5s %10.3f" $name $direction $edge $layer \
            [expr {double($offset) / $dbu}]]
    }
    close $order
    exit
}

# One corner's timing view
# The model counts the clock's source latency, which the chip gives itself.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view $views/gemm_engine_$view.lib
