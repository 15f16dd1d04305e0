# A buffer at every input port that drives logic
#
# Sign-off wants a buffer or pad at each port that switches. The flow's port buffering at
# global placement leaves out the ports that it takes as constant, and in the engine that has
# been east_act_ready: release 1.0 had a buffer there only because a later repair happened to
# buffer the net, and the first layout for release 1.1 had none, which failed sign-off's
# electrical check. Here each input port whose net drives anything but a single buffer or
# delay cell gets a buffer of its own after the port, kept from removal by set_dont_touch (the
# first try without it lost the buffer to setup repair); the caller legalizes the placement.
# Clock ports and unconnected ports are left alone.

proc project_buffer_input_ports {buffer_cell} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set added {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || $name in $clock_ports} {
            continue
        }
        set loads [$net getITerms]
        if {![llength $loads]} {
            continue
        }
        if {[llength $loads] == 1} {
            set master [[[lindex $loads 0] getInst] getMaster]
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                continue
            }
        }
        set safe [string map {[ _ ] _} $name]
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
            -buffer_name port_buf_$safe -net_name port_net_$safe]
        if {[catch {$buffer getName} buffer_name]} {
            set buffer_name [get_full_name $buffer]
        }
        # Setup repair takes out buffers that do not pay, this one too unless it is kept.
        set_dont_touch [get_cells $buffer_name]
        lappend added "$name ($buffer_name)"
    }
    puts "Port buffers: [llength $added] input ports buffered ([join $added {, }])"
    return $added
}
