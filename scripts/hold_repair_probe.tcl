# A trial of hold repair at global route, on a copy of a level's tree database
#
# Run as the global-route stage's POST_GLOBAL_ROUTE_TCL, with SKIP_INCREMENTAL_REPAIR=1, in a
# build folder that holds a copy of 4_cts.odb and 4_cts.sdc. It repairs hold alone, on the
# global routes' parasitics, and prints the count and kinds of the cells it added:
#   PROBE_MARGIN  hold margin in ps
#   PROBE_MODE    buf (the dont-use list as the flow sets it) or hb (HB delay cells freed)
#   PROBE_ARGS    further options of repair_timing, such as tools/tools.mk's HOLD_REPAIR_OPTIONS
# The database it leaves is a trial's and is not used further.

estimate_parasitics -global_routing

proc probe_hold_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            dict incr found [[$inst getMaster] getName]
        }
    }
    return $found
}

proc probe_total {found} {
    set total 0
    dict for {master count} $found { incr total $count }
    return $total
}

set before [probe_hold_cells]
puts "PROBE hold cells before: [probe_total $before]"
if {$::env(PROBE_MODE) eq "hb"} {
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
}
repair_timing -hold -hold_margin $::env(PROBE_MARGIN) {*}$::env(PROBE_ARGS) -verbose
set after [probe_hold_cells]
puts "PROBE hold cells after: [probe_total $after]"
puts "PROBE masters after: $after"
report_worst_slack -min
