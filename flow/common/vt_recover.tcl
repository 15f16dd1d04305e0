# Leakage recovery by threshold flavour, after the clock tree and its setup repair
#
# Each logic cell with slack moves to the next slower flavour of the same footprint (SLVT to LVT,
# then LVT to RVT where the level's libraries have RVT), so that no placement or wire changes. A move stands only if the worst setup
# slack at the slow corner, over the cell's own pins and the output pins of the cells that drive
# it, stays at least VT_SETUP_MARGIN ps; otherwise the cell goes back. Cells are taken with the
# most slack first, so that a path's spare time goes to as many cells as it can pay for.
#
# The clocks must be propagated (the tree is built): before the tree, slack reads ideal clocks,
# which on the tile's gated registers is some 30 ps too kind (doc/design_review.rst, G3). Clock
# tree cells, clock gates and the port buffers keep their flavour. A slower cell only delays its
# paths, so hold can only gain; the tree hook repairs hold at the fast corner afterwards all the
# same.

proc vt_slower_twin {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match "*$from" $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc vt_skip {inst master} {
    set name [get_full_name $inst]
    foreach pattern {clkbuf* clkload* cts* input* output* spare_*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    foreach pattern {ICG* TAPCELL* FILLER* DECAP* TIE*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Worst setup slack in ps over an instance's pins and its drivers' outputs. A register's clock
# pin load moves the clock's arrival at every register on the same leaf net, so for a register
# the pins of all the instances on that net count too.
proc vt_local_slack {inst} {
    set worst 1e30
    set others {}
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[get_property $pin is_clock]} {
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                lappend others [get_cells -of_objects $load]
            }
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set slack [get_property $driver slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    # A slower output slew also slows the loads' other arcs, since a pin keeps the worst slew of
    # its arcs: the loads' outputs count as well.
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -quiet -of_objects $load]
            if {$cell eq ""} {
                continue
            }
            foreach out [get_pins -of_objects $cell -filter "direction==output"] {
                set slack [get_property $out slack_max]
                if {[string is double -strict $slack] && $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    foreach other $others {
        foreach pin [get_pins -of_objects $other] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return [expr {$worst / [sta::time_sta_ui 1e-12]}]
}

# The router's replace_cell only warns where the master is missing, so the change is checked.
proc vt_replace {inst master} {
    replace_cell $inst $master
    if {[get_property $inst ref_name] ne $master} {
        error "vt_recover: [get_full_name $inst] did not become $master"
    }
}

# One pass from each flavour to the next slower one; returns the counts of moves by pass
proc project_recover_vt {} {
    if {![info exists ::env(VT_SETUP_MARGIN)] || ![string is double -strict $::env(VT_SETUP_MARGIN)]} {
        error "vt_recover: VT_SETUP_MARGIN (ps) is not set"
    }
    set margin $::env(VT_SETUP_MARGIN)
    set start [sta::worst_slack -max]
    set report {}
    foreach {from to} {SLVT LVT LVT RVT} {
        set suffix [dict get {SLVT _ASAP7_75t_SL LVT _ASAP7_75t_L} $from]
        set target [dict get {LVT INVx1_ASAP7_75t_L RVT INVx1_ASAP7_75t_R} $to]
        if {[llength [get_lib_cells -quiet $target]] == 0} {
            puts "vt_recover: $from to $to: the level's libraries have no $to cells"
            continue
        }
        set candidates {}
        foreach inst [get_cells *] {
            set master [get_property $inst ref_name]
            if {![string match "*$suffix" $master] || [vt_skip $inst $master]} {
                continue
            }
            set twin [vt_slower_twin $master]
            if {[llength [get_lib_cells -quiet $twin]] == 0} {
                continue
            }
            set slack [vt_local_slack $inst]
            if {$slack >= $margin} {
                lappend candidates [list $slack [get_full_name $inst] $master $twin]
            }
        }
        set moved 0
        set kept 0
        set was [dict create]
        foreach entry [lsort -real -decreasing -index 0 $candidates] {
            lassign $entry slack name master twin
            set inst [get_cells $name]
            vt_replace $inst $twin
            if {[vt_local_slack $inst] < $margin} {
                vt_replace $inst $master
                incr kept
            } else {
                dict set was $name $master
                incr moved
            }
        }
        # Paths that the local view missed: moves on any path under the margin (or under the slack
        # it had before, where that was less) go back, until none is left.
        set floor [expr {min($margin, $start / [sta::time_sta_ui 1e-12])}]
        # Twenty rounds of moves back, then a last look: a move still on a path under the floor
        # after them stops the stage, since it is a move that the margin did not allow.
        set undone 0
        set settled 0
        for {set round 0} {$round <= 20} {incr round} {
            set ends [find_timing_paths -path_delay max -slack_max [expr {$floor * [sta::time_sta_ui 1e-12]}] \
                -group_path_count 500 -endpoint_path_count 1]
            set back {}
            foreach path $ends {
                foreach point [get_property $path points] {
                    set cell [get_cells -quiet -of_objects [get_property $point pin]]
                    if {$cell ne "" && [dict exists $was [get_full_name $cell]]} {
                        lappend back [get_full_name $cell]
                    }
                }
            }
            set back [lsort -unique $back]
            if {[llength $back] == 0} {
                set settled 1
                break
            }
            if {$round == 20} {
                break
            }
            foreach name $back {
                vt_replace [get_cells $name] [dict get $was $name]
                dict unset was $name
                incr undone
            }
        }
        if {!$settled} {
            error [format "vt_recover: %s to %s: after 20 rounds %d moved cells, such as %s, still lie on paths under %.1f ps" \
                $from $to [llength $back] [lindex $back 0] $floor]
        }
        incr moved -$undone
        puts [format "vt_recover: %s to %s: %d of %d candidates moved, %d kept, %d moved back" $from $to \
            $moved [llength $candidates] $kept $undone]
        lappend report $from $to $moved
    }
    set end [sta::worst_slack -max]
    puts [format "vt_recover: worst setup slack %.1f ps before, %.1f ps after, margin %s ps" \
        [expr {$start / [sta::time_sta_ui 1e-12]}] [expr {$end / [sta::time_sta_ui 1e-12]}] $margin]
    return $report
}
