# Leakage of a routed netlist at one corner, by threshold flavour, in OpenSTA
#   sta -no_init -exit scripts/leakage_by_vt.tcl   with
#   LIBS     the kit's Liberty files of the corner (every flavour the netlist uses)
#   NETLIST  the netlist, TOP its top module
# Leakage needs no activity or parasitics; it is the third figure of each instance's power. A cell whose flavour is none of SLVT, LVT and RVT, or
# an instance without a power figure, stops the script.

foreach name {LIBS NETLIST TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "leakage_by_vt: $name is not set"
    }
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set total [dict create SLVT 0.0 LVT 0.0 RVT 0.0]
set count [dict create SLVT 0 LVT 0 RVT 0]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        error "leakage_by_vt: [get_full_name $inst] ($master) is of no known flavour"
    }
    set flavour [dict get {SL SLVT L LVT R RVT} $tag]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $power] < 4} {
        error "leakage_by_vt: no power for [get_full_name $inst]"
    }
    dict set total $flavour [expr {[dict get $total $flavour] + [lindex $power 2]}]
    dict incr count $flavour
}
set all [expr {[dict get $total SLVT] + [dict get $total LVT] + [dict get $total RVT]}]
set cells [expr {[dict get $count SLVT] + [dict get $count LVT] + [dict get $count RVT]}]
puts [format "leakage_by_vt: %d cells, %.2f uW" $cells [expr {$all * 1e6}]]
foreach flavour {SLVT LVT RVT} {
    puts [format "  %-5s %6d cells %5.1f%%  %7.2f uW %5.1f%%" $flavour [dict get $count $flavour] \
        [expr {100.0 * [dict get $count $flavour] / $cells}] [expr {[dict get $total $flavour] * 1e6}] \
        [expr {$all > 0 ? 100.0 * [dict get $total $flavour] / $all : 0}]]
}
