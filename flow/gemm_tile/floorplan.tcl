# The tile's fixed core, and the netlist's share of it with its scan flops

source $::env(FLOW_COMMON)/scan_lib.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell area with each flop counted as its scan twin
set area 0.0
set plain 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set plain [expr {$plain + $size}]
    set twin [scan_twin $inst]
    if {$twin ne ""} {
        set master $twin
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set area [expr {$area + $size}]
}

# Core and die
# The outline is fixed by the configuration (the released tile's core is 58.374 x 58.590 um
# inside a 0.54 um margin, which release 1.0 sized at 58% of its netlist). The engine places the
# tiles on it and the pin plan follows from it, so it stays fixed while the netlist changes; the
# netlist must fit it under TILE_MAX_UTILIZATION. A level sized for its own netlist also sets
# TILE_MIN_UTILIZATION, so that a core left too large for the netlist stops the run too.
lassign $::env(TILE_CORE_SIZE) core_width core_height
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]
if {abs($height - $core_height) > 1e-6 || abs($width - $core_width) > 1e-6} {
    error [format "floorplan: core %s is not a whole number of rows and sites" $::env(TILE_CORE_SIZE)]
}
set utilization [expr {100.0 * $area / $width / $height}]
if {$utilization > $::env(TILE_MAX_UTILIZATION)} {
    error [format "floorplan: the netlist fills %.1f%% of the core, over %s%%" $utilization $::env(TILE_MAX_UTILIZATION)]
}
if {[info exists ::env(TILE_MIN_UTILIZATION)] && $::env(TILE_MIN_UTILIZATION) ne ""
        && $utilization < $::env(TILE_MIN_UTILIZATION)} {
    error [format "floorplan: the netlist fills %.1f%% of the core, under %s%%" $utilization $::env(TILE_MIN_UTILIZATION)]
}
set margin $::env(TILE_CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# The checker holds the core to this area later, when repair has added cells.
odb::dbDoubleProperty_create $block tile_cell_area $area
puts [format "floorplan: cells %.1f um2, %.1f with scan flops, core %.3f x %.3f um (%d rows) at %.1f%%" \
    $plain $area $width $height $rows [expr {100.0 * $area / $width / $height}]]
