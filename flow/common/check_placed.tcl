# A placed level against its constraints, the placement rules and its supply pins

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set failures {}

# Constraints that match nothing
# The project's SDC is read, not the flow's copy, which was written with every pattern resolved.
# The timer only warns on a name that matches nothing, so its messages are caught and read.
sta::redirect_string_begin
set broken [catch {read_sdc $::env(CHECK_SDC)} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$broken} {
    lappend failures "the SDC stops with: $error"
}
foreach line [split $messages \n] {
    if {[string match "*not found*" $line]} {
        lappend failures "the SDC names nothing: $line"
    }
}

# Endpoints, clocks and loops
# Timing is brought up to date first, so that the report holds the gaps alone and no warning of
# the timer's own.
report_wns
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    -no_input_delay -no_output_delay > $reports/check_setup.rpt
set handle [open $reports/check_setup.rpt]
set gaps [string trim [read $handle]]
close $handle
if {$gaps ne ""} {
    puts $gaps
    foreach line [split $gaps \n] {
        if {$line ne "" && ![string is space [string index $line 0]]} {
            lappend failures "check_setup: $line"
        }
    }
}

# Legal placement
if {[catch {check_placement -verbose -report_file_name $reports/check_placement.rpt} result]} {
    lappend failures "check_placement: $result"
} elseif {[string is integer -strict $result] && $result > 0} {
    lappend failures "check_placement: $result faults, see $reports/check_placement.rpt"
}

# Macros: fixed, inside the core and clear of each other's halos
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set placed {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
        lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name reaches outside the core"
    }
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$macro getHalo]
    set keepout $outline
    if {$halo ne "NULL"} {
        set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    foreach {other other_outline other_keepout} $placed {
        foreach {one two} [list $outline $other_keepout $keepout $other_outline] {
            lassign $one left bottom right top
            lassign $two other_left other_bottom other_right other_top
            if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
                lappend failures "macro $name overlaps $other or its halo"
                break
            }
        }
    }
    lappend placed $name $outline $keepout
}

# Supply pins
set open {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    lappend failures "[llength $open] supply pins are not on a supply net of their kind, such as [lrange $open 0 4]"
}

puts "check_placed: [llength [$block getInsts]] instances, [llength $macros] of them macros"
foreach text $failures {
    puts "check_placed: FAIL $text"
}
if {[llength $failures]} {
    error "check_placed: [llength $failures] failures"
}
puts "check_placed: PASS"
