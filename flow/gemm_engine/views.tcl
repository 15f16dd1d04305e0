# Hand-off views of the routed engine: abstract and pin order, one mode's SDC, or one corner's Liberty

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(ENGINE_VIEWS)
set view $::env(ENGINE_VIEW)

# File and library names of the views, the released engine's unless a derivative names its own
set name [expr {[info exists ::env(ENGINE_LIBRARY)] ? $::env(ENGINE_LIBRARY) : "gemm_engine"}]

# Abstract and pin order
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef

    # Pin order
    # The offset is the middle of the pin along its edge, from the die's lower left corner, and
    # the width is its extent along that edge.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INOUT"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
                set across [expr {[$box xMax] - [$box xMin]}]
                set upright [expr {[$box yMax] - [$box yMin]}]
                if {[$box yMax] >= [$die yMax]} {
                    lassign [list north $x $across] edge offset width
                } elseif {[$box yMin] <= [$die yMin]} {
                    lassign [list south $x $across] edge offset width
                } elseif {[$box xMin] <= [$die xMin]} {
                    lassign [list west $y $upright] edge offset width
                } elseif {[$box xMax] >= [$die xMax]} {
                    lassign [list east $y $upright] edge offset width
                } else {
                    error "views: pin [$bterm getName] is on no edge of the die"
                }
                lappend rows [list $edge $offset [$bterm getName] [string tolower [$bterm getIoType]] \
                    [[$box getTechLayer] getName] $width]
            }
        }
    }
    set order [open $views/$name.pins w]
    puts $order [format "%-24s %-6s %-5s %-5s %10s %9s" pin dir edge layer offset_um width_um]
    foreach row [lsort -index 0 [lsort -index 1 -real $rows]] {
        lassign $row edge offset name direction layer width
        puts $order [format "%-24s %-6s %-5s %-5s %10.3f %9.3f" $name $direction $edge $layer \
            [expr {$offset / $dbu}] [expr {double($width) / $dbu}]]
    }
    close $order
    exit
}

# One mode's constraints at one speed grade, as sign-off reads them
# ENGINE_GRADE names the grade, and CORE_PERIOD_FUNC gives its functional core_clk period.
# Sign-off holds scan_en by case analysis in each mode and leaves out the flow's multicycle
# paths from it. The session loads every corner of the views, so that the reference pin of
# the port budgets sits at the mean clock arrival at each of them.
if {$view in {func shift}} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $view
    source $::env(ENGINE_SDC)
    write_sdc $views/${name}_${view}_$::env(ENGINE_GRADE).sdc
    exit
}

# One corner's timing view
# The model counts the clock's source latency, which the chip gives itself. The timer settings
# make the router time gates as the flat timing does, one input at a time.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
source $::env(ENGINE_VIEW_TIMING)
set library $views/${name}_$view.lib
write_timing_model -scene $view -library_name ${name}_$view $library

# Inputs under a bound
# The model counts an input's setup from the clock's latency inside the engine, and from how
# that latency grows with the clock's slew. core_rst_n and the inputs that cross into the other
# clock are bounded by set_max_delay -ignore_clock_latency instead, as every set_max_delay of
# the SDC is, so the model would grant them that latency (about 300 ps on core_rst_n). Their
# setup tables are replaced by the bounded path's delay and check at zero slew, which then
# follow the input's slew alone.

# Worst bounded path into each clock
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set bounded {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach edge {rise fall} {
        foreach clock [all_clocks] {
            foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay max] {
                if {![$end is_path_delay]} {
                    continue
                }
                set start [[lindex [$end points] 0] arrival]
                set need [expr {([$end data_arrival_time] - $start + [$end margin]) * 1e12}]
                set key [list $name [get_name $clock] $edge]
                if {![dict exists $bounded $key] || $need > [dict get $bounded $key]} {
                    dict set bounded $key $need
                }
            }
        }
    }
}

# Setup tables of the bounded inputs
set handle [open $library]
set text [read $handle]
close $handle
if {![string match {*time_unit : "1ps"*} $text]} {
    error "views: $library is not in ps"
}
if {[string match {*variable_1 : constrained_pin_transition*} $text]} {
    error "views: $library has check tables with the clock's slew across, not down"
}
set lines {}
set pin ""
set related ""
set type ""
set offset ""
set shifted {}
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {(rise|fall)_constraint\(} $line -> edge]} {
        set key [list $pin $related $edge]
        set offset ""
        if {$type eq "setup_rising" && [dict exists $bounded $key]} {
            set offset first
        }
    } elseif {$offset ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        if {$offset eq "first"} {
            set values [split $numbers ,]
            set offset [expr {[dict get $bounded $key] - [lindex $values 0]}]
            dict set shifted $key $offset
            set row [join [lmap value $values { format %.2f [expr {$value + $offset}] }] ,]
        }
        set line "$head$row$tail"
        if {[string first ")" $tail] >= 0} {
            set offset ""
        }
    }
    lappend lines $line
}
foreach key [dict keys $bounded] {
    if {![dict exists $shifted $key]} {
        error "views: $library has no setup table for [join $key { }]"
    }
    lassign $key name clock edge
    puts [format "views: setup of %s (%s) to %s, %.1f ps over the model's at zero slew" $name $edge $clock \
        [dict get $shifted $key]]
}
set handle [open $library w]
puts -nonewline $handle [join $lines \n]
close $handle
