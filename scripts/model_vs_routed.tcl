# A level's Liberty view against its routed netlist and SPEF, at one corner

source [file join [file dirname [file normalize [info script]]] timing_common.tcl]

proc read_libraries {} {
    foreach lib [setting LIBS] {
        if {![file readable $lib]} {
            error "library $lib can't be read"
        }
        read_liberty $lib
    }
}

# Same SDC on both sides, without the driving cell, whose delay the views leave out. The tree is
# not marked as built, so port delays count from the clock port's edge, as the view's arcs do.
proc read_constraints {} {
    set ::env(SDC_WITHOUT_DRIVERS) 1
    read_sdc [input_file SDC]
    set_propagated_clock [all_clocks]
}

proc is_port {pin} {
    expr {[string first / [get_full_name $pin]] < 0}
}

proc slack_ps {path} {
    user_ps [get_property $path slack]
}

proc keep_worst {name key slack} {
    upvar $name found
    if {![dict exists $found $key] || $slack < [dict get $found $key]} {
        dict set found $key $slack
    }
}

# {key slack}: input to first register (in), register to output (out), port to port (through)
proc boundary_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set found {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach {delay check} {max setup min hold} {
            foreach path [find_timing_paths -from $port -path_delay $delay -sort_by_slack \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set end [get_property $path endpoint]
                if {[is_port $end]} {
                    keep_worst found [list through $name [get_full_name $end] $check] [slack_ps $path]
                } else {
                    keep_worst found [list in $name $check] [slack_ps $path]
                }
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach {delay check} {max setup min hold} {
            foreach path [find_timing_paths -to $port -path_delay $delay -sort_by_slack \
                    -endpoint_path_count 200 -unique_paths_to_endpoint] {
                if {![is_port [get_property $path startpoint]]} {
                    keep_worst found [list out $name $check] [slack_ps $path]
                    break
                }
            }
        }
    }
    return $found
}

set role [setting ROLE]
set corner [setting CORNER]
set results [setting RESULTS]
set limit [setting LIMIT_PS 10]
set label "model_vs_routed [setting LEVEL [setting TOP]] $corner"

if {[catch {
    read_libraries
    set top [setting TOP]

    # ROLE=routed records each boundary path's worst slack, and ROLE=model then times the view
    # alone in a wrapper with the same ports and constraints, and compares.
    if {$role eq "routed"} {
        read_verilog [input_file NETLIST]
        if {![link_design $top]} {
            error "link_design $top failed"
        }
        set missing 0
        foreach cell [get_cells -hierarchical *] {
            if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
                incr missing
            }
        }
        if {$missing} {
            error "$missing instances have no library cell"
        }
        read_spef_checked [input_file SPEF]
        set unannotated [unannotated_drivers]
        if {[llength $unannotated]} {
            error "[llength $unannotated] loaded drivers have no or partial parasitics, such as [lrange $unannotated 0 2]"
        }
        read_constraints
        set slacks [boundary_slacks]
        if {![dict size $slacks]} {
            error "no boundary path was found"
        }

        set ports {}
        foreach port [concat [all_inputs] [all_outputs]] {
            lappend ports [list [get_full_name $port] [get_property $port direction]]
        }
        set handle [open $results w]
        puts $handle [list ports $ports slacks $slacks]
        close $handle
        puts "$label: [dict size $slacks] boundary paths of the routed netlist written to $results"
        exit 0
    }

    if {$role ne "model"} {
        error "ROLE must be routed or model"
    }

    # Wrapper
    if {![file readable $results]} {
        error "no routed results at $results; run ROLE=routed first"
    }
    set handle [open $results]
    set routed [read $handle]
    close $handle
    set widths {}
    set directions {}
    foreach item [dict get $routed ports] {
        lassign $item name direction
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            dict lappend widths $base $index
        } else {
            dict set widths $name {}
            set base $name
        }
        dict set directions $base $direction
    }
    set wrapper [file rootname $results]_wrapper.v
    set handle [open $wrapper w]
    puts $handle "module ${top}_view ([join [dict keys $widths] {, }]);"
    dict for {name indices} $widths {
        set range ""
        if {[llength $indices]} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $handle "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
    puts $handle "  $top u_view ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle

    read_verilog $wrapper
    if {![link_design ${top}_view]} {
        error "link_design ${top}_view failed"
    }
    if {[get_property [get_cells u_view] ref_name] ne $top || [get_property [get_cells u_view] liberty_cell] eq ""} {
        error "u_view is not linked to the view's cell $top"
    }
    read_constraints

    set model [boundary_slacks]

    # Comparison
    set routed_slacks [dict get $routed slacks]
    set handle [open [file rootname $results]_compare.txt w]
    set worst 0.0
    set worst_key ""
    set missing {}
    set over 0
    foreach key [lsort -unique [concat [dict keys $routed_slacks] [dict keys $model]]] {
        if {![dict exists $routed_slacks $key] || ![dict exists $model $key]} {
            lappend missing [list $key [expr {[dict exists $model $key] ? "view only" : "routed only"}]]
            continue
        }
        set difference [expr {[dict get $model $key] - [dict get $routed_slacks $key]}]
        puts $handle [format "%-60s routed %9.1f  view %9.1f  diff %7.1f" $key \
            [dict get $routed_slacks $key] [dict get $model $key] $difference]
        if {abs($difference) > $limit} {
            incr over
        }
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_key $key
        }
    }
    foreach item $missing {
        puts $handle "[lindex $item 0]  [lindex $item 1]"
    }
    close $handle
} error]} {
    puts "$label: FAIL, $error"
    exit 1
}

set compared [expr {[dict size $routed_slacks] + [dict size $model] - [llength $missing]}]
set figures [format "%d paths, worst difference %.1f ps (%s)" [expr {$compared / 2}] $worst $worst_key]
if {$over || [llength $missing]} {
    foreach item [lrange $missing 0 4] {
        puts "  [lindex $item 1]: [lindex $item 0]"
    }
    puts "$label: FAIL, $figures; $over over $limit ps, [llength $missing] paths on one side only"
    exit 1
}
puts "$label: PASS, $figures"
exit 0
