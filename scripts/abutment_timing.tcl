# Two engines abutted in a row, timed from the hand-off timing view of one corner
#
# Engine a lies west of engine b: a's east stream drives b's west stream pin for pin, and b's
# west_act_ready drives a's east_act_ready, with no wire between the abutted pins. Both core_clk
# pins get the same ideal edge, b's moved later by SKEW_PS (earlier when negative). The view's
# arcs hold each engine's own delay from its pin, clock tree included, so the slacks are those
# of the two engines' shares of the paths, with the engine SDC's uncertainty and derates.
#
# Inputs: LIB (one corner's view), PINS (the pin order), CORE_PERIOD_FUNC (ps), CORNER,
# RESULTS (a folder for the pair's netlist), SKEW_PS (optional, 0 by default), TOP (optional, the
# view's cell, which is otherwise the one cell of LIB).
# Verdict: "abutment: PASS" when every pair of the pin order is timed both ways and no slack is
# negative; the lines before it give the slacks and the skew between the two clock pins that the
# pair tolerates at this corner.

source [file join [file dirname [file normalize [info script]]] timing_common.tcl]

set corner [setting CORNER]
set period [setting CORE_PERIOD_FUNC]
set skew [setting SKEW_PS 0]
set results [setting RESULTS]
foreach {name value} [list CORE_PERIOD_FUNC $period SKEW_PS $skew] {
    if {![string is double -strict $value]} {
        error "$name is not a number: $value"
    }
}
file mkdir $results

# The stream pins from the pin order: name -> direction, and bus widths
set pairs {}
set width {}
set order [open [input_file PINS]]
set header 0
while {[gets $order line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[lindex $line 0] eq "pin"} {
        set header 1
        continue
    }
    if {[llength $line] != 6} {
        error "can't read the pin order line: $line"
    }
    lassign $line name direction
    if {![regexp {^(east|west)_act_([a-z]+)(\[(\d+)\])?$} $name -> side signal - bit]} {
        continue
    }
    dict set pairs $side $signal $direction
    if {$bit ne ""} {
        if {![dict exists $width $side $signal] || $bit + 1 > [dict get $width $side $signal]} {
            dict set width $side $signal [expr {$bit + 1}]
        }
    } else {
        dict set width $side $signal 1
    }
}
close $order
if {!$header} {
    error "the pin order has no header line"
}
if {![dict exists $pairs east] || ![dict exists $pairs west]} {
    error "the pin order has no east or west stream pins"
}

# Each east signal must meet a west signal of the same name and width, in the other direction.
set wires {}
set pins_total 0
foreach signal [lsort [dict keys [dict get $pairs east]]] {
    if {![dict exists $pairs west $signal]} {
        error "east_act_$signal has no west_act_$signal"
    }
    set east_direction [dict get $pairs east $signal]
    set west_direction [dict get $pairs west $signal]
    if {[lsort [list $east_direction $west_direction]] ne {input output}} {
        error "east_act_$signal ($east_direction) and west_act_$signal ($west_direction) don't pair"
    }
    set bits [dict get $width east $signal]
    if {$bits != [dict get $width west $signal]} {
        error "east_act_$signal and west_act_$signal differ in width"
    }
    lappend wires $signal $bits $east_direction
    incr pins_total $bits
}
foreach signal [dict keys [dict get $pairs west]] {
    if {![dict exists $pairs east $signal]} {
        error "west_act_$signal has no east_act_$signal"
    }
}

# The view's cell
read_liberty [input_file LIB]
set cells [lmap cell [get_lib_cells -quiet */*] { get_name $cell }]
if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
    set engine $::env(TOP)
    if {$engine ni $cells} {
        error "the view holds no cell $engine, only [join $cells {, }]"
    }
} elseif {[llength $cells] == 1} {
    set engine [lindex $cells 0]
} else {
    error "the view holds [llength $cells] cells, so TOP must name the engine's"
}

# The pair's netlist
set netlist [file join $results ${engine}_pair.v]
set out [open $netlist w]
puts $out "// Two abutted engines for the abutment timing check; written by scripts/abutment_timing.tcl"
puts $out "module ${engine}_pair (core_clk);"
puts $out "  input core_clk;"
foreach {signal bits direction} $wires {
    puts $out [format "  wire %s act_%s;" [expr {$bits > 1 ? "\[[expr {$bits - 1}]:0\]" : ""}] $signal]
}
foreach instance {a b} {
    set connections [list ".core_clk(core_clk)"]
    foreach {signal bits direction} $wires {
        set side [expr {$instance eq "a" ? "east" : "west"}]
        lappend connections ".${side}_act_$signal\(act_$signal)"
    }
    puts $out "  $engine $instance ([join $connections {, }]);"
}
puts $out "endmodule"
close $out

read_verilog $netlist
link_design ${engine}_pair

# Clock and margins of constraints/gemm_engine.sdc's func mode
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
if {$skew != 0} {
    set_clock_latency $skew [get_pins b/core_clk]
}

# Worst slack into each receiving pin, and the count of pins with a timed path
proc worst_into {instance side signal bits delay} {
    set worst ""
    set timed 0
    for {set i 0} {$i < $bits} {incr i} {
        set name [expr {$bits > 1 ? "$instance/${side}_act_$signal\[$i\]" : "$instance/${side}_act_$signal"}]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "no pin $name in the pair"
        }
        set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            continue
        }
        set path [lindex $paths 0]
        if {[get_name [get_property $path endpoint_clock]] ne "core_clk"} {
            continue
        }
        set slack [user_ps [get_property $path slack]]
        incr timed
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    list $worst $timed
}

# a to b: a's east outputs into b's west inputs; b to a: b's west outputs into a's east inputs
set slacks {}
set failed 0
foreach {check delay} {setup max hold min} {
    foreach direction {a_to_b b_to_a} {
        set worst ""
        set timed 0
        set expected 0
        foreach {signal bits east_direction} $wires {
            if {($direction eq "a_to_b") == ($east_direction eq "output")} {
                lassign [expr {$direction eq "a_to_b" ? {b west} : {a east}}] instance side
                lassign [worst_into $instance $side $signal $bits $delay] slack count
                incr timed $count
                incr expected $bits
                if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                }
            }
        }
        puts [format "abutment %s %s: %d of %d pins timed, worst slack %s ps" $direction $check \
            $timed $expected [expr {$worst eq "" ? "none" : [format %+.1f $worst]}]]
        if {$timed != $expected || $worst eq ""} {
            set failed 1
            puts "abutment: $direction $check leaves [expr {$expected - $timed}] pins untimed"
            set worst -1e9
        } elseif {$worst < 0} {
            set failed 1
        }
        dict set slacks $direction $check $worst
    }
}

# The pair tolerates b's clock later than a's while a-to-b hold and b-to-a setup last, and
# earlier while a-to-b setup and b-to-a hold last.
set lag [expr {min([dict get $slacks a_to_b hold], [dict get $slacks b_to_a setup])}]
set lead [expr {min([dict get $slacks a_to_b setup], [dict get $slacks b_to_a hold])}]
set summary [format "at %s, core_clk %s ps, b's clock %+.1f ps from a's: a to b setup %+.1f, hold %+.1f; b to a setup %+.1f, hold %+.1f; b's clock may lag a's by %.1f ps more and lead it by %.1f ps more" \
    $corner $period $skew [dict get $slacks a_to_b setup] [dict get $slacks a_to_b hold] \
    [dict get $slacks b_to_a setup] [dict get $slacks b_to_a hold] $lag $lead]
if {$failed} {
    puts "abutment: FAIL $summary"
    exit 1
}
puts "abutment: PASS $summary ($pins_total pairs)"
