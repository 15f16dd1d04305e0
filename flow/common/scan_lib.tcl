# Scan twins and the flops that stay plain

# The scan twin of a plain flop's master, or "" where it has none or must stay plain.
proc scan_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![regsub {^DFF([HL])QNx([123])_} $master {SDF\1x\2_} twin]} {
        return ""
    }
    foreach pattern $::env(SCAN_KEEP_PLAIN) {
        if {[string match $pattern [$inst getName]]} {
            return ""
        }
    }
    set found [[ord::get_db] findMaster $twin]
    if {$found eq "NULL"} {
        error "scan: no master $twin for [$inst getName]"
    }
    return $found
}

# Buffers and inverters that repair puts on a net
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern {BUF* INV* CKINV* HB*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc is_inverter {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match INV* $master] || [string match CKINV* $master]}
}

proc is_scan_flop {inst} {
    string match {SDF[HL]x*} [[$inst getMaster] getName]
}

# Clock of a register: the port behind buffers, inverters and clock gates, and the edge
proc clock_of {inst} {
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? 1 : 0}]
    set term [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return "[[lindex $ports 0] getName]/[expr {$edge ? "fall" : "rise"}]"
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set term [$driver findITerm CLK]
        } elseif {[is_repeater $driver]} {
            set term [$driver getFirstInput]
            if {[is_inverter $driver]} {
                set edge [expr {!$edge}]
            }
        } else {
            return ""
        }
    }
    return ""
}
