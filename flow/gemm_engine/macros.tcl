# Tile array and SRAMs

source [file join $::env(ENGINE_FLOW) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tiles
set tiles [engine_tiles]
if {[llength $tiles] != $::engine_tile_rows * $::engine_tile_cols} {
    error "macros.tcl: found [llength $tiles] instances of $::engine_tile_master"
}
foreach tile $tiles {
    if {![regexp {u_tile_(\d+)_(\d+)$} [$tile getName] -> row col]} {
        error "macros.tcl: [$tile getName] is not named u_tile_<row>_<col>"
    }
    lassign [engine_tile_origin $row $col] x y
    $tile setOrient R0
    $tile setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tile setPlacementStatus FIRM
}

# Channel widths as placed
lassign [engine_tile_size] tile_width tile_height
lassign [engine_tile_origin 0 0] x0 y0
lassign [engine_tile_origin 0 1] x1 y1
lassign [engine_tile_origin 1 0] x2 y2
puts [format "Tile channels %.3f um across, %.3f um down" \
    [expr {$x1 - $x0 - $tile_width}] [expr {$y0 - $y2 - $tile_height}]]

# SRAMs
# Both stand upright in the north strip's west half with their pin edges facing each other,
# so that the intake, builder and walker sit between them. The west one is mirrored (MY), not
# rotated, because a rotation by 180 degrees would put its M4 pins half a track off the grid.
set srams [engine_srams]
if {[llength $srams] != 2} {
    error "macros.tcl: expected two $::engine_sram_master instances, found [llength $srams]"
}
set sram_master [engine_master $::engine_sram_master]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set north_edge [expr {$y0 + $tile_height}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set sram_y [engine_snap [expr {($north_edge + $die_top - $sram_height) / 2}] $::engine_track_pitch]

# The gap between them leaves room for the list logic and the SRAMs' hold buffers.
set sram_gap 60.0
set west_x [engine_snap [expr {$::engine_core_inset_x + $::engine_macro_halo + 1.0}] $::engine_track_pitch]
set east_x [engine_snap [expr {$west_x + $sram_width + $sram_gap}] $::engine_track_pitch]

lassign $srams west_sram east_sram
$west_sram setOrient MY
$west_sram setLocation [expr {round($west_x * $dbu)}] [expr {round($sram_y * $dbu)}]
$west_sram setPlacementStatus FIRM
$east_sram setOrient R0
$east_sram setLocation [expr {round($east_x * $dbu)}] [expr {round($sram_y * $dbu)}]
$east_sram setPlacementStatus FIRM
