# Spare cells, created after global placement (POST_GLOBAL_PLACE_TCL) so that a late functional
# fix can be made in metal and vias only. SPARE_LEVEL (tile or engine) picks the plan:
#
# - tile: two clusters per PE, at the centroids of its north and south halves as placed
#   (20 clusters), so that every register has one within 15 um (doc/design_review.rst, H1);
# - engine: one cluster at the placed centroid of each unit of the engine's own logic, then more,
#   farthest register first, until every register of its own logic has one within 50 um, then
#   more beside the AHB slave, the CDC bridge, the operand port and job control until the clusters
#   within 50 um of them hold release 1.2's change with half again as margin (H5).
#
# Each cluster's cells are put on the rows around its point and legalized by the flow's detailed
# placement. Inputs of combinational spares, and D, SI and SE of spare flops, are tied to the
# cluster's TIELO; outputs stay open. A spare flop's clock pin is on its domain's clock net from
# here on, so that the tree builder balances it as a sink and a fix that uses it changes no clock
# wiring (H2). Combinational spares, the ties and the tie nets are dont_touch; the flops are not,
# since a dont_touch flop stops the tree builder.

source [file join $::env(FLOW_COMMON) spare_lib.tcl]

proc spare_um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Origins (dbu) of the named registers, as {name x y}; names lose the database's escapes
proc spare_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_is_flop $inst] || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend found [list [string map {\\ {}} [$inst getName]] $x $y]
    }
    return $found
}

proc spare_centroid {registers} {
    set sx 0.0
    set sy 0.0
    foreach entry $registers {
        set sx [expr {$sx + [lindex $entry 1]}]
        set sy [expr {$sy + [lindex $entry 2]}]
    }
    list [expr {$sx / [llength $registers]}] [expr {$sy / [llength $registers]}]
}

# Macro outlines with their halos, and the core, in dbu
proc spare_keepouts {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set grow [list 0 0 0 0]
        if {$halo ne "NULL"} {
            set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
        lappend boxes [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
            [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
    }
    return $boxes
}

# A point moved out of any macro (and its halo) to the nearest edge, and into the core, with room
# for a cluster of about 4 x 1 um around it
proc spare_free_point {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set room_x [expr {2.5 * $dbu}]
    set room_y [expr {1.0 * $dbu}]
    set core [[ord::get_db_block] getCoreArea]
    for {set pass 0} {$pass < 4} {incr pass} {
        set x [expr {max([$core xMin] + $room_x, min([$core xMax] - $room_x, $x))}]
        set y [expr {max([$core yMin] + $room_y, min([$core yMax] - $room_y, $y))}]
        set moved 0
        foreach box [spare_keepouts] {
            lassign $box left bottom right top
            if {$x > $left - $room_x && $x < $right + $room_x && $y > $bottom - $room_y && $y < $top + $room_y} {
                set choices [list [list [expr {$x - ($left - $room_x)}] [expr {$left - $room_x}] $y] \
                    [list [expr {$right + $room_x - $x}] [expr {$right + $room_x}] $y] \
                    [list [expr {$y - ($bottom - $room_y)}] $x [expr {$bottom - $room_y}]] \
                    [list [expr {$top + $room_y - $y}] $x [expr {$top + $room_y}]]]
                lassign [lindex [lsort -real -index 0 $choices] 0] -> x y
                set moved 1
            }
        }
        if {!$moved} {
            return [list $x $y]
        }
    }
    return [list $x $y]
}

# The five rows nearest the point that hold a line of the given width, nearest first, each with
# the line's start: the line is centred on x, or shifted along the row where the row ends sooner
proc spare_rows_near {x y width} {
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} {
            continue
        }
        set start [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y) + abs($start - ($x - $width / 2))}]
        lappend found [list $distance $row $start]
    }
    if {[llength $found] < 5} {
        error "spares: under five rows hold [expr {$width / 1000.0}] um near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    }
    lmap entry [lrange [lsort -real -index 0 $found] 0 4] { lrange $entry 1 2 }
}

# Create one cluster around the point (dbu); returns its cell count
proc spare_build_cluster {level cluster x y} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [spare_free_point $x $y] x y

    # Cells on the rows nearest the point that span a 4 um line around it, left to right. Rows
    # are cut around macros, so they are chosen by their span, not by their order.
    set line_width [expr {4.0 * $dbu}]
    set order [spare_rows_near $x $y $line_width]
    set site_width [[[lindex $order 0 0] getSite] getWidth]
    set line 0
    set offset 0

    set tie_lo [odb::dbNet_create $block spare_${cluster}_tielo]
    $tie_lo setSigType SIGNAL
    set made 0
    set flops 0
    foreach {name master_name} [spare_cluster_cells $level $cluster] {
        if {[$block findInst $name] ne "NULL"} {
            error "spares: $name exists already"
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: the kit has no $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$offset + [$master getWidth] > $line_width && $offset > 0} {
            incr line
            set offset 0
        }
        lassign [lindex $order [expr {min($line, [llength $order] - 1)}]] here start
        set row_left [[$here getBBox] xMin]
        set left [expr {$row_left + int(round(($start + $offset - $row_left) / double($site_width))) * $site_width}]
        $inst setOrient [$here getOrient]
        $inst setLocation $left [[$here getBBox] yMin]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [$master getWidth]}]

        set kind [lindex [spare_parse $name] 1]
        if {[string match tielo* $kind]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_lo
                }
            }
        } elseif {[string match sdf* $kind]} {
            foreach pin {D SI SE} {
                [$inst findITerm $pin] connect $tie_lo
            }
            set port [spare_flop_clock $cluster $flops]
            set clock [$block findBTerm $port]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
                error "spares: no clock net on port $port for $name"
            }
            [$inst findITerm CLK] connect [$clock getNet]
            incr flops
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_lo
                }
            }
        }
        if {![string match sdf* $kind]} {
            $inst setDoNotTouch 1
        }
        incr made
    }
    $tie_lo setDoNotTouch 1
    puts [format "spares: cluster %s at (%.1f, %.1f) um, %d cells" $cluster [spare_um $x] [spare_um $y] $made]
    return [list $cluster $x $y]
}

proc spare_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Tile: the north and south halves of each PE, split at the middle of its registers' span, the
# edge registers counted with the PE they feed
proc spare_tile_points {} {
    set by_pe {}
    foreach entry [spare_registers] {
        lassign $entry name x y
        if {[regexp {^g_row\[(\d+)\]\.g_col\[(\d+)\]\.u_pe\.} $name -> r c]} {
            dict lappend by_pe r${r}c${c} [list $name $x $y]
        } elseif {[regexp {^psum_edge\[(\d+)\]} $name -> bit]} {
            # The edge registers count with the PE that they feed: psum_in's register with its
            # column's first-row PE, the activation registers with their row's first PE.
            dict lappend by_pe r0c[expr {$bit / 32}] [list $name $x $y]
        } elseif {[regexp {^act_data\[(\d+)\]} $name -> bit]} {
            dict lappend by_pe r[expr {$bit / 16}]c0 [list $name $x $y]
        } elseif {[regexp {^act_(bank|valid)\[(\d+)\]} $name -> what row]} {
            dict lappend by_pe r${row}c0 [list $name $x $y]
        }
    }
    # PE rows and columns from the ports: one act_in_valid bit a row, one wt_we bit a column
    set block [ord::get_db_block]
    set rows [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {act_in_valid\[*\]}]]
    set columns [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {wt_we\[*\]}]]
    if {[dict size $by_pe] != $rows * $columns} {
        error "spares: the tile has [dict size $by_pe] PEs with registers, not $rows x $columns"
    }
    set points {}
    foreach pe [lsort [dict keys $by_pe]] {
        set registers [dict get $by_pe $pe]
        set ys [lmap entry $registers { lindex $entry 2 }]
        set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        set north [lmap entry $registers { expr {[lindex $entry 2] >= $middle ? $entry : [continue]} }]
        set south [lmap entry $registers { expr {[lindex $entry 2] < $middle ? $entry : [continue]} }]
        lappend points ${pe}n [spare_centroid $north] ${pe}s [spare_centroid $south]
    }
    return $points
}

proc spare_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Engine: unit centroids first; a register falls in the last unit whose patterns match it
proc spare_engine_units {registers} {
    set units {}
    foreach entry $registers {
        set unit ""
        foreach {name patterns} $::spare_engine_units {
            if {[spare_matches [lindex $entry 0] $patterns]} {
                set unit $name
            }
        }
        if {$unit ne ""} {
            dict lappend units $unit $entry
        }
    }
    foreach {name patterns} $::spare_engine_units {
        if {![dict exists $units $name]} {
            error "spares: no register of the engine matches unit $name ($patterns)"
        }
    }
    return $units
}

proc spare_nearest {point centres} {
    set best 1e30
    foreach centre $centres {
        set best [expr {min($best, [spare_distance $point $centre])}]
    }
    return $best
}

proc project_create_spares {} {
    set level $::env(SPARE_LEVEL)
    if {![info exists ::spare_contents($level)]} {
        error "spares: SPARE_LEVEL is $level, not tile or engine"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set built {}
    set registers [spare_registers]
    if {$level eq "tile"} {
        foreach {cluster point} [spare_tile_points] {
            lappend built [spare_build_cluster $level $cluster {*}$point]
        }
    } else {
        set units [spare_engine_units $registers]
        foreach {name patterns} $::spare_engine_units {
            lappend built [spare_build_cluster $level $name {*}[spare_centroid [dict get $units $name]]]
        }
    }
    # Reach, planned short of the check's by the margin, farthest register first. A PE as placed
    # spans more than its share of the tile, so its two clusters alone leave some registers over
    # 15 um from any (runs/2026-12-22_spare_trials.rst).
    set plan [expr {($::spare_reach($level) - $::spare_plan_margin($level)) * $dbu}]
    set extra 0
    while {1} {
        set centres [lmap entry $built { lrange $entry 1 2 }]
        set worst ""
        set worst_distance 0
        foreach entry $registers {
            set distance [spare_nearest [lrange $entry 1 2] $centres]
            if {$distance > $plan && $distance > $worst_distance} {
                set worst $entry
                set worst_distance $distance
            }
        }
        if {$worst eq ""} {
            break
        }
        # The cluster goes to the centroid of the uncovered registers near the worst one
        set near {}
        foreach entry $registers {
            if {[spare_distance [lrange $entry 1 2] [lrange $worst 1 2]] <= $plan / 2 \
                    && [spare_nearest [lrange $entry 1 2] $centres] > $plan} {
                lappend near $entry
            }
        }
        set point [spare_centroid $near]
        incr extra
        if {$extra > 99} {
            error "spares: 99 clusters added and register [lindex $worst 0] still has none within reach"
        }
        lappend built [spare_build_cluster $level [format x%02d $extra] {*}$point]
    }
    if {$level eq "engine"} {
        # Release 1.2's change beside the four units, with its margin
        set change_registers {}
        foreach unit $::spare_change_units {
            lappend change_registers {*}[dict get $units $unit]
        }
        set reach [expr {($::spare_reach($level) - 5.0) * $dbu}]
        while {1} {
            set served [spare_served $built $change_registers $reach]
            set short {}
            foreach {kind need} $::spare_change_need {
                if {$served * [spare_count $level $kind] < $need} {
                    lappend short $kind
                }
            }
            if {![llength $short]} {
                break
            }
            # The next cluster at the change units' register farthest from every cluster
            set centres [lmap entry $built { lrange $entry 1 2 }]
            set far [lindex [lsort -real -decreasing -index 0 [lmap entry $change_registers {
                list [spare_nearest [lrange $entry 1 2] $centres] {*}[lrange $entry 1 2]
            }]] 0]
            incr extra
            lappend built [spare_build_cluster $level [format x%02d $extra] {*}[lrange $far 1 2]]
        }
    }
    # The plan stays with the database, so that the inventory check finds a cluster that is gone
    odb::dbStringProperty_create $block spare_clusters [join [lmap entry $built { lindex $entry 0 }]]
    global_connect
    puts "spares: [llength $built] clusters of [expr {[llength [spare_cluster_cells $level x]] / 2}] cells each"
}

proc spare_count {level kind} {
    dict get $::spare_contents($level) $kind
}

# Clusters within reach of any of the registers
proc spare_served {built registers reach} {
    set count 0
    foreach entry $built {
        set centre [lrange $entry 1 2]
        foreach register $registers {
            if {[spare_distance $centre [lrange $register 1 2]] <= $reach} {
                incr count
                break
            }
        }
    }
    return $count
}

project_create_spares
