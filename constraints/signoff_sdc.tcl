# Sign-off's at_mean_arrival and mean_clock_arrival, from the installed signoff command

proc find_signoff_sdc {} {
    # Synthesis can't follow a link from inside an SDC, so its script hands over the folder.
    if {[info exists ::signoff_home] && $::signoff_home ne ""} {
        return [file join $::signoff_home sdc.tcl]
    }

    if {[info commands auto_execok] eq ""} {
        error "this Tcl can't search PATH, so its caller must set signoff_home"
    }
    set command [lindex [auto_execok signoff] 0]
    if {$command eq ""} {
        error "signoff is not on PATH, so at_mean_arrival can't be loaded"
    }

    for {set hops 0} {[file type $command] eq "link" && $hops < 16} {incr hops} {
        set command [file join [file dirname $command] [file readlink $command]]
    }
    return [file join [file dirname [file dirname [file normalize $command]]] sdc.tcl]
}

set signoff_sdc [find_signoff_sdc]
if {![file isfile $signoff_sdc]} {
    error "no sign-off helper at $signoff_sdc"
}
source $signoff_sdc

# The functional core_clk period of the grade, in ps
# The 800 MHz grade runs core_clk at 1250 ps and the 900 MHz grade at 1111 ps. Every sign-off
# configuration sets CORE_PERIOD_FUNC among its mode's variables, and the flow, the views and the
# project's checks set it in the environment, so that both grades read the same constraint lines.
# An unset or unknown value stops the SDC rather than falling back to one grade.
proc grade_core_period {} {
    if {[info exists ::CORE_PERIOD_FUNC]} {
        set period $::CORE_PERIOD_FUNC
    } elseif {[info exists ::env(CORE_PERIOD_FUNC)]} {
        set period $::env(CORE_PERIOD_FUNC)
    } else {
        error "CORE_PERIOD_FUNC is not set: 1250 for the 800 MHz grade, 1111 for the 900 MHz grade"
    }
    if {$period ni {1250 1111}} {
        error "CORE_PERIOD_FUNC is $period ps: a grade runs core_clk at 1250 or 1111 ps"
    }
    return $period
}
