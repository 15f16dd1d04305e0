# Picture of the spares that release 1.6 uses, and the nets it routed, in the changed engine

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc names_in {path} {
    set handle [open $path]
    set names {}
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $handle
    return $names
}

set spares {}
foreach name [names_in $::env(PICTURE_SPARES)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no spare $name in $::env(PICTURE_DEF)"
    }
    lappend spares $inst
}
set nets {}
foreach name [names_in $::env(PICTURE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "picture: no net $name in $::env(PICTURE_DEF)"
    }
    lappend nets $net
}

# The area of the spares and the cells on the routed nets, with a margin, no flatter than 5:2
set area {}
proc take {box} {
    set corners [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    if {$::area eq {}} {
        set ::area $corners
        return
    }
    lassign $::area x0 y0 x1 y1
    lassign $corners a0 b0 a1 b1
    set ::area [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
}
foreach inst $spares {
    take [$inst getBBox]
}
foreach net $nets {
    foreach iterm [$net getITerms] {
        take [[$iterm getInst] getBBox]
    }
}
lassign $area x0 y0 x1 y1
set grow [expr {max(2.0, (($x1 - $x0) / 2.5 - ($y1 - $y0)) / 2.0)}]
set area [list [expr {$x0 - 2.0}] [expr {$y0 - $grow}] [expr {$x1 + 2.0}] [expr {$y1 + $grow}]]
puts "picture: [llength $spares] spares and [llength $nets] nets in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Cells and the routed nets alone
proc draw_picture {} {
    foreach kind {Signal Power Ground Clock Reset} {
        gui::set_display_controls "Nets/$kind" visible false
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach inst $::spares {
        select -type Inst -name [$inst getName] -highlight 0
    }
    foreach net $::nets {
        select -type Net -name [$net getName] -highlight 1
    }
    save_image -area $::area -width 2400 $::env(PICTURE_PNG)
}
gui::show draw_picture false
