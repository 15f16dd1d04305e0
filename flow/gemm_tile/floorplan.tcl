# Near-square core sized from the netlist and its scan flops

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
set core [expr {$area * 100.0 / $::env(TILE_UTILIZATION)}]
set rows [expr {int(ceil(sqrt($core) / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core / $height / $site_width))}]
set width [expr {$sites * $site_width}]
set margin $::env(TILE_CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# The checker holds the core to this area later, when repair has added cells.
odb::dbDoubleProperty_create $block tile_cell_area $area
puts [format "floorplan: cells %.1f um2, %.1f with scan flops, core %.3f x %.3f um (%d rows) at %.1f%%" \
    $plain $area $width $height $rows [expr {100.0 * $area / $width / $height}]]
