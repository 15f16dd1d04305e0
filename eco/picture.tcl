# Picture of the ECO's cells in the changed engine's DEF
# It draws the smallest area that holds every logic cell the ECO added, with a margin, and
# highlights those cells: the flag's logic (eco_err_return_*) and the four new registers.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set new_registers {*err_return_q* {*status_hold_q\[16\]*} {*snapshot_q\[16\]*}}
set eco_cells {}
foreach inst [$block getInsts] {
    # The database keeps bus brackets in instance names escaped.
    set name [string map {\\ {}} [$inst getName]]
    set added [string match eco_err_return_* $name]
    foreach pattern $new_registers {
        if {[string match $pattern $name]} {
            set added 1
        }
    }
    if {$added} {
        lappend eco_cells $inst
    }
}
if {[llength $eco_cells] == 0} {
    error "picture: no cell of the ECO in $::env(PICTURE_DEF)"
}

set margin 3.0
set area {}
foreach inst $eco_cells {
    set box [$inst getBBox]
    set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {$area eq {}} {
        set area $corners
    } else {
        lassign $area x0 y0 x1 y1
        lassign $corners a0 b0 a1 b1
        set area [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
}
lassign $area x0 y0 x1 y1
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "picture: [llength $eco_cells] cells of the ECO in the area [format {%.1f %.1f %.1f %.1f} {*}$area] um"

proc draw_picture {} {
    # Cells alone, without wires, so that the highlighted ones show
    foreach kind {Signal Power Ground Clock Reset} {
        gui::set_display_controls "Nets/$kind" visible false
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach inst $::eco_cells {
        select -type Inst -name [$inst getName] -highlight 0
    }
    save_image -area $::area -width 2400 $::env(PICTURE_PNG)
}
gui::show draw_picture false
