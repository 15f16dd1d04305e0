# Hold timing of the scan hops of one routed level, for scripts/hold_cells.py
#
# For every register SI pin that a register of the same level drives (through repair cells or
# not), the worst hold path with scan_en free, as the flow's repair times it: its slack, the delay of the hold-repair cells on it
# (whose difference is the slack the hop had before repair, at the same clock tree), and the
# clock arrival at the launching and at the capturing register (the mean of early and late, as
# sign-off counts arrivals). Writes HOPS, a table, and fails if any hop has no path or any
# figure can't be read.
#
# Settings: TOP NETLIST SPEF SDC LIBS (with the macros' views), CORNER (fast),
# HOPS (the table), REPAIR_PATTERN (hold-repair instance names); optionally ENDS, a list of
# pins (hold_cells.py --ends-list), and ENDS_OUT, their table.

source [file join [file dirname [file normalize [info script]]] timing_common.tcl]

set pattern [setting REPAIR_PATTERN {^hold[0-9]+$}]
set out [setting HOPS]

proc clock_arrival_ps {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    user_ps [expr {($early + $late) / 2.0}]
}

# ASAP7's edge-triggered registers, plain and scan
proc is_register {instance} {
    regexp {^(SDF|DFF)} [get_property [get_cells $instance] ref_name]
}

proc instance_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return ""
    }
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

if {[catch {
    foreach lib [setting LIBS] {
        if {![file readable $lib]} {
            error "library $lib can't be read"
        }
        read_liberty $lib
    }
    read_verilog [input_file NETLIST]
    set top [setting TOP]
    if {![link_design $top]} {
        error "link_design $top failed"
    }
    read_spef_checked [input_file SPEF]
    # The flow's reading: scan_en free, so that both the functional and the shift paths are
    # timed, as hold repair saw them. (With scan_en held at 1, this timer passes no clock
    # through a clock gate whose test enable is 1, and the hops behind gates go untimed.)
    set ::SIGNOFF_CORNER [setting CORNER fast]
    set ::clock_tree_built 1
    read_sdc [input_file SDC]
    set_propagated_clock [all_clocks]

    set table [open $out.part w]
    puts $table "launch\tcapture\tslack_ps\trepair_delay_ps\tlaunch_clock_ps\tcapture_clock_ps"
    set hops 0
    set skipped 0
    foreach si [get_pins -hierarchical */SI] {
        set capture [instance_of $si]
        if {![is_register $capture]} {
            continue
        }
        # Back through repair cells to the driver
        set net [get_nets -of_objects $si]
        set launch ""
        for {set step 0} {$step < 64} {incr step} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set owner [instance_of $driver]
            if {[regexp $pattern [lindex [split $owner /] end]]} {
                set net [get_nets -of_objects [get_pins $owner/A]]
                continue
            }
            if {[is_register $owner]} {
                set launch $owner
            }
            break
        }
        if {$launch eq ""} {
            incr skipped
            continue
        }
        set path [find_timing_paths -to $si -path_delay min -group_path_count 1]
        if {[llength $path] != 1} {
            error "no hold path to [get_full_name $si]"
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            error "no hold slack at [get_full_name $si]"
        }
        set repair 0.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set owner [instance_of $pin]
            if {$previous ne "" && [lindex $previous 0] eq $owner
                    && [regexp $pattern [lindex [split $owner /] end]]} {
                set repair [expr {$repair + $arrival - [lindex $previous 1]}]
            }
            set previous [list $owner $arrival]
        }
        puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $launch $capture [user_ps $slack] \
            [user_ps $repair] [clock_arrival_ps [get_pins $launch/CLK]] [clock_arrival_ps [get_pins $capture/CLK]]]
        incr hops
    }
    close $table
    if {$hops == 0} {
        error "no scan hop found"
    }

    # Optional: every pin that ENDS lists (the loads of repair cells), with the same figures
    set ends 0
    if {[info exists ::env(ENDS)] && $::env(ENDS) ne ""} {
        set listing [open [input_file ENDS]]
        set names [split [string trim [read $listing]] \n]
        close $listing
        set table [open [setting ENDS_OUT].part w]
        puts $table "pin\tslack_ps\trepair_delay_ps"
        foreach name $names {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                set pin [get_ports -quiet $name]
            }
            if {[llength $pin] != 1} {
                error "ENDS names $name, which is no pin or port"
            }
            set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
            if {[llength $path] != 1} {
                # A macro pin or port without a hold check
                puts $table "$name\tnone\tnone"
                continue
            }
            set repair 0.0
            set previous ""
            foreach point [get_property $path points] {
                set arrival [get_property $point arrival]
                set owner [instance_of [get_property $point pin]]
                if {$previous ne "" && [lindex $previous 0] eq $owner
                        && [regexp $pattern [lindex [split $owner /] end]]} {
                    set repair [expr {$repair + $arrival - [lindex $previous 1]}]
                }
                set previous [list $owner $arrival]
            }
            puts $table [format "%s\t%.2f\t%.2f" $name [user_ps [get_property $path slack]] [user_ps $repair]]
            incr ends
        }
        close $table
        file rename -force [setting ENDS_OUT].part [setting ENDS_OUT]
    }
    file rename -force $out.part $out
    puts "hold_hops: PASS, $hops hops written to $out ($skipped SI pins fed from ports or blocks), $ends other ends timed"
} message]} {
    puts "hold_hops: FAIL, $message"
    exit 1
}
