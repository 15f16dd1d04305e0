# Flat clock insertion delay and skew of the engine, tiles included, at one corner

source [file join [file dirname [file normalize [info script]]] timing_common.tcl]

set corner [setting CORNER]
set out_dir [setting OUT_DIR]
set max_latency [setting MAX_LATENCY_PS 595]
set max_skew [setting MAX_SKEW_PS 100]
set max_tile_spread [setting MAX_TILE_SPREAD_PS 20]
set latency_corner [setting LATENCY_CORNER slow]
set label "clock_latency $corner"
file mkdir $out_dir

# A pin's clock arrival in ps, midway between early and late, as sign-off counts its mean arrival
proc arrival_ps {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    user_ps [expr {($early + $late) / 2.0}]
}

# Minimum, mean and maximum of a list of arrivals
proc spread_of {times} {
    set total [tcl::mathop::+ {*}$times]
    list [tcl::mathfunc::min {*}$times] [expr {$total / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

if {[catch {
    flat_load func $corner

    set failures {}
    set figures {}
    set details {}
    set listing [open [file join $out_dir latency_$corner.txt] w]

    # Registers of each clock
    foreach clock {core_clk fabric_clk} {
        set clock_object [lindex [get_clocks $clock] 0]
        set fall_time [seconds_ps [lindex [$clock_object waveform] 1]]
        set rising [all_registers -rise_clock $clock -edge_triggered -clock_pins]
        set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
        if {[llength $rising] + [llength $falling] == 0} {
            error "$clock reaches no register"
        }
        set times {}
        set own_times {}
        foreach edge {rise fall} pins [list $rising $falling] {
            foreach pin $pins {
                set time [arrival_ps $pin $edge]
                if {$edge eq "fall"} {
                    set time [expr {$time - $fall_time}]
                }
                lappend times $time
                if {[flat_tile_of $pin] eq ""} {
                    lappend own_times $time
                }
                puts $listing [format "%-12s %8.1f %s" $clock $time [get_full_name $pin]]
            }
        }
        lassign [spread_of $times] earliest mean latest
        set skew [expr {$latest - $earliest}]
        lappend figures [format "%s %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $clock [llength $times] $earliest $latest $mean $skew]

        # The port budgets count from the mean arrival at the engine's own registers.
        if {![llength $own_times]} {
            error "$clock reaches no register outside the tiles"
        }
        lassign [spread_of $own_times] own_earliest own_mean own_latest
        lappend details [format "%s: %d registers, minimum %.1f, mean %.1f, maximum %.1f ps; engine's own %d, minimum %.1f, mean %.1f, maximum %.1f ps" \
            $clock [llength $times] $earliest $mean $latest \
            [llength $own_times] $own_earliest $own_mean $own_latest]
        if {$corner eq $latency_corner} {
            if {$latest > $max_latency} {
                lappend failures [format "%s latency %.1f ps over %s" $clock $latest $max_latency]
            }
            if {$skew > $max_skew} {
                lappend failures [format "%s skew %.1f ps over %s" $clock $skew $max_skew]
            }
        }
    }

    # Tile clock pins
    # The tile's pin has no timing node of its own in a flat netlist, so each tile is read at the
    # earliest of the leaf pins that its core_clk net reaches inside the tile. The copies are
    # identical, so the short wire inside adds the same to each.
    set tile_times {}
    foreach tile $::flat_tiles {
        set inner [get_nets -quiet $tile/core_clk]
        if {[llength $inner] != 1} {
            error "can't find the net of $tile/core_clk"
        }
        set loads {}
        foreach pin [get_pins -quiet -of_objects $inner] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
                lappend loads [arrival_ps $pin rise]
            }
        }
        if {![llength $loads]} {
            error "$tile/core_clk reaches no leaf pin"
        }
        set time [tcl::mathfunc::min {*}$loads]
        dict set tile_times $tile $time
        puts $listing [format "%-12s %8.1f %s/core_clk" tile $time $tile]
    }
    close $listing
    set values [dict values $tile_times]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    lappend figures [format "tile clock pins spread %.1f ps" $spread]
    if {$spread > $max_tile_spread} {
        lappend failures [format "tile clock pins spread %.1f ps over %s" $spread $max_tile_spread]
    }
} error]} {
    puts "$label: FAIL, $error"
    exit 1
}

foreach detail $details {
    puts "  $detail"
}
foreach figure $figures {
    puts "  $figure"
}
if {[llength $failures]} {
    puts "$label: FAIL, [join $failures {; }]"
    exit 1
}
puts "$label: PASS, [join $figures {; }]"
exit 0
