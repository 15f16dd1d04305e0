# Shared by the timing checks: inputs, units, parasitics, and the engine read flat

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "$name is not set"
}

proc input_file {name} {
    set path [setting $name]
    if {![file readable $path]} {
        error "$name names $path, which can't be read"
    }
    return $path
}

# Times in ps, from seconds (sta's own commands) or from the user unit (reports and properties)
proc seconds_ps {seconds} {
    if {![string is double -strict $seconds]} {
        error "no slack ($seconds)"
    }
    expr {$seconds * 1e12}
}

proc user_ps {value} {
    if {![string is double -strict $value]} {
        error "no time ($value)"
    }
    expr {$value / [sta::time_sta_ui 1e-12]}
}

# The tile instance that holds a pin or instance, or "" for the engine's own
proc flat_tile_of {object} {
    set name [get_full_name $object]
    set head [lindex [split $name /] 0]
    if {[info exists ::flat_tile_set($head)] && [string length $name] > [string length $head]} {
        return $head
    }
    return ""
}

# Loaded drivers without parasitics, or with some of their loads left out
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        error "can't read report_parasitic_annotation: [string range $text 0 200]"
    }
    set missing {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
            set section [expr {$partly eq "" ? "none" : "partial"}]
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {$section eq "partial"} {
                lappend missing $name
                continue
            }
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1 && [llength [get_ports -quiet $name]] != 1} {
                error "can't find the unannotated driver $name"
            }
            # report_net counts loads across the tiles' boundaries.
            if {[string first / $name] < 0} {
                set nets [get_nets -quiet $name]
            } else {
                set nets [get_nets -quiet -of_objects $pin]
            }
            # A driver pin on no net (an output that the netlist leaves open) has no loads; the
            # timer hands back a NULL net for it.
            set nets [lsearch -all -inline -not -exact $nets NULL]
            set others 0
            foreach net $nets {
                with_output_to_variable text [list report_net [get_full_name $net]]
                if {![regexp {Number of loads: (\d+)} $text -> loads]} {
                    error "can't read report_net of [get_full_name $net]"
                }
                incr others $loads
                incr others [llength [get_ports -quiet -of_objects $net]]
            }
            if {$others > 0} {
                lappend missing $name
            }
        }
    }
    return $missing
}

# read_spef, failing where the file's nets don't fit the netlist
proc read_spef_checked {args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    set misfits [regexp -all -line {not connected to net} $text]
    if {$misfits} {
        regexp -line {\S+ not connected to net \S+} $text example
        error "[lindex $args end]: $misfits pins of its nets are not on those nets in the netlist, such as $example"
    }
}

# The engine's tiles, into ::flat_tiles and ::flat_tile_set. They are its only hierarchical
# instances, so their master is read from the linked design unless TILE_MASTER names it.
proc flat_find_tiles {} {
    set masters {}
    foreach cell [get_cells *] {
        if {[get_property $cell is_hierarchical]} {
            dict set masters [get_property $cell ref_name] 1
        }
    }
    if {[info exists ::env(TILE_MASTER)] && $::env(TILE_MASTER) ne ""} {
        set master $::env(TILE_MASTER)
    } elseif {[dict size $masters] == 1} {
        set master [dict keys $masters]
    } else {
        error "the engine holds hierarchical instances of [dict size $masters] masters\
            ([join [dict keys $masters] {, }]), so TILE_MASTER must name the tile"
    }
    set ::flat_tiles [lsort [lmap cell [get_cells -filter "ref_name == $master" *] { get_full_name $cell }]]
    set copies [setting TILE_COPIES 16]
    if {[llength $::flat_tiles] != $copies} {
        error "found [llength $::flat_tiles] instances of $master, expected $copies"
    }
    array unset ::flat_tile_set
    foreach tile $::flat_tiles {
        set ::flat_tile_set($tile) 1
    }
}

proc flat_load {mode corner} {
    # Libraries
    set libs [setting LIBS]
    foreach lib $libs {
        if {![file readable $lib]} {
            error "library $lib can't be read"
        }
        read_liberty $lib
    }

    # Netlists
    read_verilog [input_file TILE_NETLIST]
    read_verilog [input_file ENGINE_NETLIST]
    set top [setting TOP gemm_engine]
    if {![link_design $top]} {
        error "link_design $top failed"
    }

    flat_find_tiles

    # Leaf cells without a library cell would be silently untimed.
    set missing {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} continue
        if {[get_property $cell liberty_cell] eq ""} {
            lappend missing [get_full_name $cell]
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] instances have no library cell, such as [lrange $missing 0 2]"
    }

    # Parasitics
    read_spef_checked [input_file ENGINE_SPEF]
    set tile_spef [input_file TILE_SPEF]
    foreach tile $::flat_tiles {
        read_spef_checked -path $tile $tile_spef
    }
    set unannotated [unannotated_drivers]
    if {[llength $unannotated]} {
        error "[llength $unannotated] loaded drivers have no or partial parasitics, such as [lrange $unannotated 0 2]"
    }

    # Constraints
    # The SDC counts port budgets from the registers' mean arrival only once the tree is marked
    # as built, and its case analysis on scan_en follows the mode that sign-off would set.
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_CORNER $corner
    set ::clock_tree_built 1
    read_sdc [input_file SDC]
    set_propagated_clock [all_clocks]
}
