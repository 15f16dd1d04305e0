# Floorplan sizes of gemm_engine, shared by the floorplan, macro, pin and grid scripts (um)

# Strips around the tile array
set ::engine_north_strip 48.0
set ::engine_south_strip 10.0
set ::engine_west_strip 8.0
set ::engine_east_strip 5.0

# Tile channels
set ::engine_channel 12.0
set ::engine_tile_rows 4
set ::engine_tile_cols 4

# Tile pins sit on the tile's own M4 and M5 tracks (0.048 um pitch), so every tile origin
# stays on that pitch to keep them on the engine's tracks too. A channel comes out up to one
# pitch narrower than 12 um where the tile's size is off that pitch.
set ::engine_track_pitch 0.048

# The outline is a multiple of these, so that abutted engines share rows and tracks.
set ::engine_width_step 1.728
set ::engine_height_step 2.16

# Core inset from the die edge, and row keep-out around macros
set ::engine_core_inset_x 0.432
set ::engine_core_inset_y 0.54
set ::engine_macro_halo [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 1.0}]

# Macro masters
# A derivative engine names its own tile master.
set ::engine_tile_master [expr {[info exists ::env(ENGINE_TILE_MASTER)] ? $::env(ENGINE_TILE_MASTER) : "gemm_tile"}]
set ::engine_sram_master fakeram7_256x32

proc engine_snap {value step} {
    expr {round($value / $step) * $step}
}

proc engine_snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc engine_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "engine: no LEF macro named $name"
    }
    return $master
}

# Tile size and lower-left corner of tile (row, col) in um; row 0 is north, col 0 west.
proc engine_tile_size {} {
    set master [engine_master $::engine_tile_master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc engine_tile_origin {row col} {
    lassign [engine_tile_size] width height
    set step $::engine_track_pitch
    set pitch_x [expr {floor(($width + $::engine_channel) / $step + 1e-9) * $step}]
    set pitch_y [expr {floor(($height + $::engine_channel) / $step + 1e-9) * $step}]
    set x [expr {[engine_snap $::engine_west_strip $step] + $col * $pitch_x}]
    set y [expr {[engine_snap $::engine_south_strip $step] + ($::engine_tile_rows - 1 - $row) * $pitch_y}]
    list $x $y
}

# Die box from the tile array and the strips
proc engine_die {} {
    lassign [engine_tile_size] width height
    lassign [engine_tile_origin 0 [expr {$::engine_tile_cols - 1}]] east_x north_y
    set die_width [engine_snap_up [expr {$east_x + $width + $::engine_east_strip}] $::engine_width_step]
    set die_height [engine_snap_up [expr {$north_y + $height + $::engine_north_strip}] $::engine_height_step]
    list 0 0 $die_width $die_height
}

proc engine_tiles {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::engine_tile_master} {
            lappend tiles $inst
        }
    }
    return $tiles
}

proc engine_srams {} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::engine_sram_master} {
            lappend srams $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams
}
