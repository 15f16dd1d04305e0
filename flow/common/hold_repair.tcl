# Hold repair as the project runs it, at both levels
#
# Sourced by the tree stage's hook (post_cts.tcl) and as PRE_GLOBAL_ROUTE_TCL, ahead of the
# flow's own call of repair_timing_helper, which it splits in two: setup first, as before, then
# hold with two changes. The ECO stage (eco.tcl) calls project_repair_hold itself.
#
# - Only ends that miss HOLD_SLACK_MARGIN get cells, by the router's options that tools/hold_repair.mk
#   sets in HOLD_REPAIR_OPTIONS. Unless told so, the router's repair also pads ends that already
#   meet the margin narrowly. On release 1.0's engine
#   at global route, with the margin at 10 ps, it inserted 1,683 cells where the misses alone took
#   385, and it left tile-to-engine paths 30 to 50 ps over the margin after routing
#   (runs/2026-12-21_hold_repair_baseline.rst).
# - The kit's delay cells HB1xp67 to HB4xp67 (LVT, and RVT where the level uses it) may be used. The dont-use list bars every
#   cell of fractional drive ('*xp*'), these with them, so each fix took buffers: up to four
#   BUFx2 of about 10 ps each at the fast corner, where one HB cell gives 12 to 31 ps in less or
#   the same area. They are freed for hold repair alone and barred again after it, so that no
#   setup or electrical repair uses a delay cell.

proc project_hold_cells {} {
    # RVT where the level's libraries have it: the same footprints with more delay
    set wanted {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set rvt {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    if {[llength [get_lib_cells -quiet [lindex $rvt 0]]]} {
        lappend wanted {*}$rvt
    }
    set cells [get_lib_cells -quiet $wanted]
    # One of each for every corner's libraries
    set names [lsort -unique [lmap cell $cells { get_name $cell }]]
    if {[llength $names] != [llength $wanted]} {
        error "hold_repair: found [llength $names] of the [llength $wanted] HB delay cells in the libraries"
    }
    return $cells
}

# The options that limit hold repair to the ends that miss the margin
proc project_hold_options {} {
    if {![info exists ::env(HOLD_REPAIR_OPTIONS)] || $::env(HOLD_REPAIR_OPTIONS) eq ""} {
        error "hold_repair: HOLD_REPAIR_OPTIONS is not set (tools/hold_repair.mk sets it)"
    }
    return $::env(HOLD_REPAIR_OPTIONS)
}

# Hold repair of the ends that miss the margin, with the delay cells free
proc project_repair_hold {args} {
    set cells [project_hold_cells]
    set options [project_hold_options]
    unset_dont_use $cells
    set failed [catch {uplevel 1 [list repair_timing -hold {*}$options {*}$args]} message options]
    set_dont_use $cells
    if {$failed} {
        return -options $options $message
    }
}

# The flow's helper, split: setup, then hold as above, each with the flow's margins
if {[info commands orfs_repair_timing_helper] eq ""} {
    rename repair_timing_helper orfs_repair_timing_helper
    proc repair_timing_helper {args} {
        orfs_repair_timing_helper -setup {*}$args
        set cells [project_hold_cells]
        set hold_options [project_hold_options]
        unset_dont_use $cells
        set failed [catch {orfs_repair_timing_helper -hold {*}$hold_options {*}$args} message options]
        set_dont_use $cells
        if {$failed} {
            return -options $options $message
        }
    }
}
