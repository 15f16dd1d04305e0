# Engine pins, placed from the tile array as it stands

source [file join $::env(ENGINE_FLOW) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::pin_dbu $dbu
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set ::pin_die_height $die_height

# Track grids of the pin layers (offset, pitch) and pin depths into the die
set ::pin_track {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
set ::pin_depth 0.096

proc on_track {layer value} {
    lassign [dict get $::pin_track $layer] offset pitch
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Bits of a port bus, from the netlist, in index order
proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "pins.tcl: no port bus $name"
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc vertical_pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list [on_track $layer $x] $y] \
        -pin_size [list 0.024 $::pin_depth] -force_to_die_boundary
}

proc horizontal_pin {name layer x y} {
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    place_pin -pin_name $name -layer $layer -location [list $x [on_track $layer $y]] \
        -pin_size [list $::pin_depth $width] -force_to_die_boundary
}

# A row of north pins on M5, two tracks apart, centred on x
proc north_row {names x} {
    set pitch [expr {2 * [lindex [dict get $::pin_track M5] 1]}]
    set x [expr {$x - ([llength $names] - 1) * $pitch / 2}]
    foreach name $names {
        vertical_pin $name M5 $x $::pin_die_height
        set x [expr {$x + $pitch}]
    }
}

proc tile_at {row col} {
    set tile [[ord::get_db_block] findInst "u_tile_${row}_${col}"]
    if {$tile eq "NULL"} {
        foreach inst [engine_tiles] {
            if {[regexp "u_tile_${row}_${col}\$" [$inst getName]]} {
                set tile $inst
            }
        }
    }
    return $tile
}

proc box_centre {box} {
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $::pin_dbu}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $::pin_dbu}]
}

# Core clock, reset and operand port at the centre of the north edge
# The operand flops sit under these pins, and the weight slices leave them down over the tiles.
set centre [expr {$die_width / 2}]
vertical_pin core_clk M5 $centre $die_height
set operand_west [concat op_req_valid [bus op_req_addr] op_req_ready op_rsp_valid]
set operand_east [bus op_rsp_data]
set row_pitch [expr {2 * [lindex [dict get $::pin_track M5] 1]}]
set clock_gap [expr {4 * $row_pitch}]
north_row [concat core_rst_n $operand_west] \
    [expr {$centre - $clock_gap - [llength $operand_west] * $row_pitch / 2}]
north_row [concat $operand_east scan_en] \
    [expr {$centre + $clock_gap + [llength $operand_east] * $row_pitch / 2}]

# Assignment stream between the two SRAMs, where the intake sits
set srams [engine_srams]
set west_box [[lindex $srams 0] getBBox]
set east_box [[lindex $srams 1] getBBox]
set between [expr {double([$west_box xMax] + [$east_box xMin]) / 2 / $dbu}]
north_row [concat asg_valid [bus asg_data] asg_ready] $between

# AHB slave, fabric clock and reset, and the fabric scan chain in the north-east corner
set fabric_pins [concat fabric_rst_n ahb_hsel [bus ahb_haddr] [bus ahb_htrans] ahb_hwrite \
    [bus ahb_hsize] [bus ahb_hwdata] ahb_hready fabric_clk ahb_hreadyout ahb_hresp \
    [bus ahb_hrdata] {scan_in[8]} {scan_out[8]}]
set fabric_width [expr {[llength $fabric_pins] * $row_pitch}]
north_row $fabric_pins [expr {$die_width - $::engine_east_strip - 10.0 - $fabric_width / 2}]

# Core scan chains 2j and 2j + 1 run down tile column j, so their pins sit over it.
for {set col 0} {$col < $::engine_tile_cols} {incr col} {
    set box [[tile_at 0 $col] getBBox]
    set x [expr {double([$box xMin]) / $dbu + 20.0}]
    set chain [expr {2 * $col}]
    set names {}
    foreach chain [list $chain [expr {$chain + 1}]] {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    north_row $names $x
}

# West and east activations at the height of the middle horizontal channel
# Partners share offset and layer, so that abutted engines join with straight wires. The bus
# alternates between M4 and M6 to spread the forward path over both layers.
set middle [expr {$::engine_tile_rows / 2}]
set upper [[tile_at [expr {$middle - 1}] 0] getBBox]
set lower [[tile_at $middle 0] getBBox]
set channel_centre [expr {double([$upper yMin] + [$lower yMax]) / 2 / $dbu}]
set pairs [list {west_act_ready east_act_ready} {west_act_valid east_act_valid} \
    {west_act_last east_act_last}]
foreach west [bus west_act_data] {
    lappend pairs [list $west [string map {west_ east_} $west]]
}
set count {M4 0 M6 0}
foreach pair $pairs {
    set layer [expr {[dict get $count M4] > [dict get $count M6] ? "M6" : "M4"}]
    dict incr count $layer
}
set offset {}
foreach layer {M4 M6} {
    set pitch [expr {2 * [lindex [dict get $::pin_track $layer] 1]}]
    dict set offset $layer [expr {$channel_centre - ([dict get $count $layer] - 1) * $pitch / 2}]
}
set index 0
foreach pair $pairs {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [dict get $offset $layer]
    lassign $pair west east
    horizontal_pin $west $layer 0 $y
    horizontal_pin $east $layer $die_width $y
    dict set offset $layer [expr {$y + 2 * [lindex [dict get $::pin_track $layer] 1]}]
    incr index
}

# South partial sums, each bit straight under its tile's psum_out pin
set south_row [expr {$::engine_tile_rows - 1}]
set south_bits [bus south_psum_data]
set tile_bits [expr {[llength $south_bits] / $::engine_tile_cols}]
for {set col 0} {$col < $::engine_tile_cols} {incr col} {
    set tile [tile_at $south_row $col]
    for {set bit 0} {$bit < $tile_bits} {incr bit} {
        set iterm [$tile findITerm "psum_out\[$bit\]"]
        if {$iterm eq "NULL"} {
            error "pins.tcl: [$tile getName] has no psum_out\[$bit\] for its share of south_psum_data"
        }
        lassign [box_centre [$iterm getBBox]] x y
        vertical_pin [lindex $south_bits [expr {$tile_bits * $col + $bit}]] M5 $x 0
    }
}

# psum_valid and psum_last in the middle vertical channel
set west_box [[tile_at $south_row [expr {$::engine_tile_cols / 2 - 1}]] getBBox]
set east_box [[tile_at $south_row [expr {$::engine_tile_cols / 2}]] getBBox]
set x [expr {double([$west_box xMax] + [$east_box xMin]) / 2 / $dbu}]
vertical_pin south_psum_valid M5 [expr {$x - $row_pitch / 2}] 0
vertical_pin south_psum_last M5 [expr {$x + $row_pitch / 2}] 0

# Every signal port must have a place by now
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
