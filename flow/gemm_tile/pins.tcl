# Pins of gemm_tile, so that neighbours join by straight wires across the channels

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set edge_keepout 1.0
set pin_length 0.24

proc tracks {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap coordinate [$grid getGrid$axis] { expr {double($coordinate) / $dbu} }
}

# Track nearest a coordinate
proc on_track {coordinate track_list} {
    set best [lindex $track_list 0]
    foreach track $track_list {
        if {abs($track - $coordinate) < abs($best - $coordinate)} {
            set best $track
        }
    }
    return $best
}

# Largest multiple of the track pitch up to a spacing
proc pitch_within {spacing track_list} {
    set pitch [expr {[lindex $track_list 1] - [lindex $track_list 0]}]
    return [expr {max(1, int(floor($spacing / $pitch + 1e-6))) * $pitch}]
}

# Pins in a row, centred on a point, one slot apart
proc spread {names centre slot} {
    set count [llength $names]
    set places {}
    set index 0
    foreach name $names {
        lappend places $name [expr {$centre + ($index - ($count - 1) / 2.0) * $slot}]
        incr index
    }
    return $places
}

set x_tracks [tracks M5 X]
set y_tracks [tracks M4 Y]
set m5_width [expr {double([[$tech findLayer M5] getWidth]) / $dbu}]
set m4_width [expr {double([[$tech findLayer M4] getWidth]) / $dbu}]

# North: each local column's sums over that column, its share of the weight bits among them.
# The controls sit at the centre, core_clk on the centre track, inside the middle column where
# there is one and on the border of the two middle columns otherwise.
set columns [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {wt_we\[*}]]
set column_width [expr {$width / $columns}]
set centre [on_track [expr {$width / 2}] $x_tracks]
set controls_left {tile_rst scan_en scan_in[0]}
set controls_right {scan_in[1] wt_bank}
set margin 1.5
set north {}
for {set column 0} {$column < $columns} {incr column} {
    set weights {}
    for {set bit [expr {32 * $column / $columns}]} {$bit < 32 * ($column + 1) / $columns} {incr bit} {
        lappend weights "wt_data\[$bit\]"
    }
    set group [list "wt_we\[$column\]"]
    set every [expr {32.0 / max(1, [llength $weights])}]
    set taken 0
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend group "psum_in\[[expr {32 * $column + $bit}]\]"
        if {$taken < [llength $weights] && ($taken + 1) * $every <= $bit + 1.001} {
            lappend group [lindex $weights $taken]
            incr taken
        }
    }

    set left [expr {$column * $column_width + $margin}]
    set right [expr {($column + 1) * $column_width - $margin}]
    if {$columns % 2 && $column == $columns / 2} {
        set half [expr {[llength $group] / 2}]
        set group [concat [lrange $group 0 [expr {$half - 1}]] $controls_left core_clk $controls_right [lrange $group $half end]]
        set anchor [lsearch -exact $group core_clk]
        set room [expr {min(($centre - $left) / $anchor, ($right - $centre) / ([llength $group] - 1 - $anchor))}]
        set slot [pitch_within $room $x_tracks]
        set index 0
        foreach name $group {
            lappend north $name [expr {$centre + ($index - $anchor) * $slot}]
            incr index
        }
    } else {
        set slot [pitch_within [expr {($right - $left) / ([llength $group] - 1)}] $x_tracks]
        lappend north {*}[spread $group [expr {($column + 0.5) * $column_width}] $slot]
    }
}
if {$columns % 2 == 0} {
    set slot [pitch_within 0.3 $x_tracks]
    set index -3
    foreach name [concat $controls_left core_clk $controls_right] {
        lappend north $name [expr {$centre + $index * $slot}]
        incr index
    }
}

# South: each output under its input
set south {}
foreach {name x} $north {
    if {[regsub {^psum_in} $name psum_out partner] || [regsub {^scan_in} $name scan_out partner]} {
        lappend south $partner $x
    }
}

# West: row 0 in the upper half and row 1 in the lower. East: each output level with its input
set west {}
for {set row 0} {$row < 2} {incr row} {
    set group [list "act_in_valid\[$row\]" "act_in_bank\[$row\]"]
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend group "act_in_data\[[expr {16 * $row + $bit}]\]"
    }
    set slot [pitch_within [expr {($height / 2 - 3.0) / [llength $group]}] $y_tracks]
    lappend west {*}[spread [lreverse $group] [expr {(1.5 - $row) * $height / 2}] $slot]
}
set east {}
foreach {name y} $west {
    regsub {^act_in} $name act_out partner
    lappend east $partner $y
}

# Placement
set placed 0
foreach {side layer places} [list north M5 $north south M5 $south west M4 $west east M4 $east] {
    foreach {name along} $places {
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins.tcl: no port $name"
        }
        switch $side {
            north { set spot [list [on_track $along $x_tracks] $height]; set size [list $m5_width $pin_length] }
            south { set spot [list [on_track $along $x_tracks] 0]; set size [list $m5_width $pin_length] }
            west { set spot [list 0 [on_track $along $y_tracks]]; set size [list $pin_length $m4_width] }
            east { set spot [list $width [on_track $along $y_tracks]]; set size [list $pin_length $m4_width] }
        }
        set along_edge [lindex $spot [expr {$side in {north south} ? 0 : 1}]]
        set extent [expr {$side in {north south} ? $width : $height}]
        if {$along_edge < $edge_keepout || $along_edge > $extent - $edge_keepout} {
            error "pins.tcl: $name falls within $edge_keepout um of a corner"
        }
        place_pin -pin_name $name -layer $layer -location $spot -pin_size $size -force_to_die_boundary
        incr placed
    }
}

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "pins.tcl: placed $placed pins for $ports ports"
}
