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
