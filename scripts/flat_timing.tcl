# Flat timing of the engine with every tile read as its routed netlist, one mode and corner a session

source [file join [file dirname [file normalize [info script]]] timing_common.tcl]

set mode [setting MODE]
set corner [setting CORNER]
set out_dir [setting OUT_DIR]
set label "flat_timing $mode/$corner"
file mkdir $out_dir
set stem [file join $out_dir ${mode}_$corner]

if {[catch {
    flat_load $mode $corner

    # Worst slack
    set setup [seconds_ps [sta::worst_slack_cmd max]]
    set hold [seconds_ps [sta::worst_slack_cmd min]]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 1 > $stem.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 1 > $stem.hold.rpt
    report_check_types -violators -max_delay -min_delay -recovery -removal > $stem.violators.rpt

    set failures {}
    if {$setup < 0} { lappend failures "setup" }
    if {$hold < 0} { lappend failures "hold" }
    set figures [format "setup %.1f ps, hold %.1f ps" $setup $hold]

    # Each clock on its own
    # A path counts for the clock that captures it, so a crossing counts for the clock it enters.
    # Between them the clocks must hold the design's worst paths, or some end was left out.
    set clock_slacks {}
    set clock_lines {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set line "$label $clock:"
        foreach {delay check} {max setup min hold} {
            set paths [find_timing_paths -to [get_clocks $clock] -path_delay $delay -sort_by_slack \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                error "no $check path is captured by $clock"
            }
            set least [tcl::mathfunc::min {*}[lmap path $paths { user_ps [get_property $path slack] }]]
            dict set clock_slacks $clock $check $least
            append line [format " worst %s slack %.1f ps," $check $least]
            report_checks -to [get_clocks $clock] -path_delay $delay -group_path_count 1 \
                -format full_clock_expanded -fields {slew cap input_pin} -digits 1 > $stem.$clock.$check.rpt
        }
        lappend clock_lines [string trimright $line ,]
    }
    foreach check {setup hold} whole [list $setup $hold] {
        set least [tcl::mathfunc::min {*}[lmap {clock slacks} $clock_slacks { dict get $slacks $check }]]
        if {abs($least - $whole) > 0.05} {
            error [format "the clocks' worst %s slack %.1f ps is not the design's %.1f ps" $check $least $whole]
        }
    }

    # Tile-to-tile hold
    # One search from every tile register, through the tiles' input pins, to every tile register.
    # Paths that leave a tile and come back into it are dropped afterwards, which is why each
    # endpoint keeps several paths.
    if {[setting TILE_HOLD 0]} {
        set clock_pins {}
        set data_pins {}
        foreach pin [all_registers -clock_pins] {
            if {[flat_tile_of $pin] ne ""} { lappend clock_pins $pin }
        }
        foreach pin [all_registers -data_pins] {
            if {[flat_tile_of $pin] ne ""} { lappend data_pins $pin }
        }
        set boundary {}
        foreach tile $::flat_tiles {
            lappend boundary {*}[get_pins -quiet -filter "direction == input" $tile/*]
        }
        if {![llength $clock_pins] || ![llength $data_pins] || ![llength $boundary]} {
            error "no tile registers or tile inputs were found"
        }

        set worst ""
        set worst_path ""
        set paths [find_timing_paths -path_delay min -from $clock_pins -through $boundary \
            -to $data_pins -sort_by_slack -group_path_count 500 -endpoint_path_count 4]
        foreach path $paths {
            set from [flat_tile_of [get_property $path startpoint]]
            set to [flat_tile_of [get_property $path endpoint]]
            if {$from eq $to} continue
            set worst [user_ps [get_property $path slack]]
            set worst_path $path
            break
        }
        if {$worst eq ""} {
            error "no tile-to-tile path was found among [llength $paths]"
        }
        report_checks -path_delay min -from [get_property $worst_path startpoint] \
            -to [get_property $worst_path endpoint] -format full_clock_expanded \
            -fields {slew cap input_pin} -digits 1 > $stem.tile_hold.rpt
        append figures [format ", tile-to-tile hold %.1f ps (%s to %s)" $worst $from $to]
        if {$worst < 0} { lappend failures "tile-to-tile hold" }
    }

    set result [open $stem.result w]
    puts $result "setup $setup"
    puts $result "hold $hold"
    dict for {clock slacks} $clock_slacks {
        dict for {check slack} $slacks {
            puts $result "${check}_$clock $slack"
        }
    }
    if {[info exists worst]} { puts $result "tile_hold $worst" }
    close $result
} error]} {
    puts "$label: FAIL, $error"
    exit 1
}

foreach line $clock_lines {
    puts $line
}
if {[llength $failures]} {
    puts "$label: FAIL, $figures ([join $failures {, }] below 0)"
    exit 1
}
puts "$label: PASS, $figures"
exit 0
