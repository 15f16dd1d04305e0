# Engine outline from the tile's LEF and the strips around the tile array

source [file join $::env(ENGINE_FLOW) plan.tcl]

# The flow has already made rows from a placeholder utilization; these replace them.
lassign [engine_die] die_lx die_ly die_ux die_uy
set core [list \
    [expr {$die_lx + $::engine_core_inset_x}] [expr {$die_ly + $::engine_core_inset_y}] \
    [expr {$die_ux - $::engine_core_inset_x}] [expr {$die_uy - $::engine_core_inset_y}]]
initialize_floorplan -die_area [list $die_lx $die_ly $die_ux $die_uy] -core_area $core \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

lassign [engine_tile_size] tile_width tile_height
puts [format "Engine outline %.3f x %.3f um, tile %.3f x %.3f um" \
    $die_ux $die_uy $tile_width $tile_height]
