# Release 1.6 on release 1.5's routed engine: STATUS.START_REFUSED and ID 0x45524703, wired onto
# spare cells
#
# The patch reads nets that release 1.5 already has, each checked here by its driver, and takes
# every gate from the unused spares nearest to the pins it joins. No cell is added, moved, resized
# or removed. Only the nets whose pins change are routed again, at M6 and below, while every other
# net's wiring is held as special wiring and given back afterwards.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/spare_lib.tcl

set report [open $::env(REPORTS_DIR)/eco_start_refused.rpt w]
proc note {line} {
    puts "ECO: $line"
    puts $::report $line
}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)

# Extraction, one SPEF for each corner, read back for the timer
define_process_corner -ext_model_index 0 X
proc extract_corners {stem} {
    foreach corner $::env(CORNERS) {
        set spef $::env(OBJECTS_DIR)/eco_start_refused_${stem}_$corner.spef
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

proc timing_figures {stage} {
    foreach corner $::env(CORNERS) {
        note [format "%s, %s: setup WNS %.2f, TNS %.2f; hold WNS %.2f, TNS %.2f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

extract_corners before
timing_figures before

# Lookups
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc instance {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A net of release 1.5, checked by the master of its driver and the nets on the driver's inputs
proc existing_net {name master inputs} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name in the start database"
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
        error "ECO: net $name has no driver"
    }
    set inst [$iterm getInst]
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
        error "ECO: net $name is driven by $actual, not $master"
    }
    foreach {pin input} $inputs {
        set found [[pin_net $inst $pin] getName]
        if {$found ne $input} {
            error "ECO: net $name's driver has $found on $pin, not $input"
        }
    }
    return $net
}

# Nets the patch reads
# start_write: state_q is CTRL_WAIT and HWDATA[0] is set, in the CTRL write's data phase
set start_write [existing_net _12575_ AND3x1_ASAP7_75t_L {A _05788_ B _12574_ C net8405}]
# start_refused: the start would get the ERROR response
set start_refused [existing_net _12579_ AO21x1_ASAP7_75t_L {A1 _12576_ A2 _12385_ B _12578_}]
# start_request: start_write, not refused, and out of fabric reset
set start_request [existing_net _12583_ AND2x2_ASAP7_75t_SL {A net2364 B _12581_}]
# fabric_rst_n inverted
set in_reset [existing_net _12305_ INVx1_ASAP7_75t_L {A net2363}]
# Not a read of ID that loads HRDATA: an access of HSIZE 2 to 0x000 out of reset
set no_id_read [existing_net _12413_ OR3x1_ASAP7_75t_SL {}]
# Not a read of STATUS that loads HRDATA, and a buffered copy of it
set no_status_read [existing_net _12352_ OR3x1_ASAP7_75t_L {}]
# HRDATA[0] and HRDATA[17] next, as release 1.5 computes them: bit 0 inverted, bit 17 true
set id_bit_next_n [existing_net _12361_ OA211x2_ASAP7_75t_L {}]
set status_bit_next [existing_net _12458_ AO21x1_ASAP7_75t_L {}]

set hrdata0 [instance {u_ahb_regs.hrdata_q[0]$_SDFFE_PP0P_}]
set hrdata17 [instance {u_ahb_regs.hrdata_q[17]$_SDFFE_PP0P_}]
if {[[pin_net $hrdata17 D] getName] ne [$status_bit_next getName]} {
    error "ECO: HRDATA\[17\]'s D is not on [$status_bit_next getName]"
}
set id_inverter [[driver [pin_net $hrdata0 D]] getInst]
if {[[$id_inverter getMaster] getName] ne "INVx1_ASAP7_75t_L" || [pin_net $id_inverter A] ne $id_bit_next_n} {
    error "ECO: HRDATA\[0\]'s D is not the inverse of [$id_bit_next_n getName]"
}

# Start state, to report what changed
set start_pins {}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Spares
# Every unused spare of a kind, by name, with its centre
proc spare_free {kind} {
    set found {}
    foreach inst [$::block getInsts] {
        set parsed [spare_parse [$inst getName]]
        if {$parsed eq "" || [lindex $parsed 1] ne [string tolower $kind]} {
            continue
        }
        if {[$inst getName] in $::used} {
            continue
        }
        set unused 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" \
                    && [[$iterm getMTerm] getName] ne "CLK" && ![spare_is_tie_net [$iterm getNet]]} {
                set unused 0
            }
            if {[$iterm isOutputSignal] && [spare_output_loaded $iterm]} {
                set unused 0
            }
        }
        if {$unused} {
            lappend found $inst
        }
    }
    return $found
}
set used {}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of the pins a gate joins: the drivers of the nets it reads, and the cells it drives
proc anchor_point {anchors} {
    set sx 0
    set sy 0
    foreach inst $anchors {
        lassign [centre $inst] x y
        incr sx $x
        incr sy $y
    }
    list [expr {$sx / [llength $anchors]}] [expr {$sy / [llength $anchors]}]
}

# The unused spare of a kind nearest to the anchors; a flop also by its clock
proc bind {kind anchors {clock ""}} {
    lassign [anchor_point $anchors] x y
    set best NULL
    set best_distance inf
    foreach inst [spare_free $kind] {
        if {$clock ne ""} {
            lassign [spare_parse [$inst getName]] cluster - index
            if {[spare_flop_clock $cluster $index] ne $clock} {
                continue
            }
        }
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "ECO: no unused $kind spare left"
    }
    lappend ::used [$best getName]
    note [format "%-28s %-8s %6.1f um from its pins' centre" [$best getName] $kind [expr {$best_distance / double($::dbu)}]]
    return $best
}

# Disconnect a spare's pins from the tie nets before it is wired; the tie nets are opened
set opened {}
proc free_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [spare_is_tie_net $net] && [[$iterm getMTerm] getName] ni {SI SE}} {
            $net setDoNotTouch 0
            $iterm disconnect
        }
    }
}

set net_count 0
proc new_net {} {
    odb::dbNet_create $::block "eco_start_refused_[incr ::net_count]"
}

proc wire {inst pins} {
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}

# The flop
# The fabric_clk spare beside the slave. SI and SE stay on the tie net, so it is off the chains,
# and since SDFHx1 has only QN the patch reads START_REFUSED inverted.
set flag [bind SDFHx1 [list $hrdata17 [[driver $start_request] getInst]] fabric_clk]
free_spare $flag
set flag_n [new_net]
wire $flag [list QN $flag_n]

# Next state of the flag: the start's outcome at a CTRL data phase, else held, cleared in reset.
# refused_n = !(start_write & start_refused); held = refused | (!start_request & flag);
# D = fabric_rst_n & held
set refused_n [new_net]
set gate [bind NAND2x1 [list [[driver $start_write] getInst] [[driver $start_refused] getInst] $flag]]
free_spare $gate
wire $gate [list A $start_write B $start_refused Y $refused_n]

set held [new_net]
set gate [bind OAI22x1 [list [[driver $start_request] getInst] $flag]]
free_spare $gate
wire $gate [list A1 $refused_n A2 $refused_n B1 $start_request B2 $flag_n Y $held]

# A NOR2 with joined inputs as the inverter, since the inverters near the slave are the scarcest kind
set held_n [new_net]
set gate [bind NOR2x1 [list $flag]]
free_spare $gate
wire $gate [list A $held B $held Y $held_n]

set flag_next [new_net]
set gate [bind NOR2x1 [list [[driver $in_reset] getInst] $flag]]
free_spare $gate
wire $gate [list A $in_reset B $held_n Y $flag_next]
wire $flag [list D $flag_next]

# HRDATA[0]: an ID read now loads 1
set id_next [new_net]
set gate [bind NAND2x1 [list $hrdata0 [[driver $no_id_read] getInst] [[driver $id_bit_next_n] getInst]]]
free_spare $gate
wire $gate [list A $id_bit_next_n B $no_id_read Y $id_next]
[$hrdata0 findITerm D] disconnect
wire $hrdata0 [list D $id_next]

# HRDATA[17]: a STATUS read loads START_REFUSED, any other load as before.
# D = (status_read & flag) | next = !((no_status_read | flag_n) & !next)
set status_next_n [new_net]
set gate [bind NOR2x1 [list [[driver $status_bit_next] getInst] $hrdata17]]
free_spare $gate
wire $gate [list A $status_bit_next B $status_bit_next Y $status_next_n]

set status_next [new_net]
set gate [bind OAI22x1 [list $hrdata17 [[driver $no_status_read] getInst] $flag]]
free_spare $gate
wire $gate [list A1 $no_status_read A2 $flag_n B1 $status_next_n B2 $status_next_n Y $status_next]
[$hrdata17 findITerm D] disconnect
wire $hrdata17 [list D $status_next]

note "[llength $used] spares used: [join [lsort $used] {, }]"

# Opened nets
# Nets whose pins changed, the new ones among them, lose their wiring.
set opened {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend opened $name
        set wiring [$net getWire]
        if {$wiring ne "NULL"} {
            odb::dbWire_destroy $wiring
        }
    }
}
set opened [lsort $opened]
note "[llength $opened] nets opened: [join $opened {, }]"

# Held wiring
# The router moves neighbours and clock trunks to make way, even on wiring marked fixed, so
# every other net's wires become special wiring of the same shapes for the route and are given
# back after it.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wiring [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $opened || $wiring eq "NULL"} {
        continue
    }
    if {[$net isSpecial] || [llength [$net getSWires]]} {
        error "ECO: signal net [$net getName] already has special wiring"
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wiring
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wiring detach
    $net setSpecial
    lappend held [list $net $wiring $special]
}
note "[llength $held] nets held"

# Routing of the opened nets
# Antennas are cured with metal alone, since a diode would be a new cell.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route
set drc_file $::env(REPORTS_DIR)/eco_start_refused_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -bridge_antennas -output_drc $drc_file -verbose 1

foreach entry $held {
    lassign $entry net wiring special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wiring attach $net
}

set drc_count 0
if {[file exists $drc_file] && [file size $drc_file] > 0} {
    set handle [open $drc_file]
    set drc_count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    if {$drc_count == 0} {
        error "ECO: $drc_file is not empty, but no violation could be read from it"
    }
}
note "$drc_count DRC violations after detailed routing"
if {$drc_count > 0} {
    error "ECO: the route left $drc_count violations"
}
foreach name $opened {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "ECO: net $name is left unrouted"
    }
}

# Changes against the start
set added 0
set moved {}
set resized {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr added
        continue
    }
    lassign [dict get $start_cells [$inst getName]] master x y
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized [$inst getName]
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved [$inst getName]
    }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
note "cells added $added, removed $removed, resized [llength $resized], moved [llength $moved]"
if {$added || $removed || [llength $resized] || [llength $moved]} {
    error "ECO: a metal-only change may not add, remove, resize or move a cell"
}

# Timing at every corner, on extracted parasitics
extract_corners after
timing_figures after

# Inputs of the changed registers, the new flag's among them
foreach inst [list $flag $hrdata0 $hrdata17] {
    set loads [get_pins -of_objects [get_nets [[pin_net $inst D] getName]] -filter "direction == input"]
    foreach corner $::env(CORNERS) {
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -to $loads -path_delay $delay -corner $corner -sort_by_slack]
            if {[llength $paths] == 0} {
                error "ECO: no $delay path to [$inst getName]/D"
            }
            lappend slacks [get_property [lindex $paths 0] slack]
        }
        lassign $slacks setup hold
        note [format "%-40s %-5s setup %8.2f  hold %8.2f" [$inst getName]/D $corner $setup $hold]
    }
}

# Results of the flow variant
# The routed database and its constraints, the chain listings (the flag's flop is on no chain),
# the DEF for the comparison of the upper layers, and the lists of used spares and opened nets.
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/eco_routed.def
file copy -force $::env(ECO_START_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
foreach listing [glob $::env(ECO_START_DIR)/scan_chain_*.txt] {
    file copy -force $listing $::env(RESULTS_DIR)/[file tail $listing]
}
set handle [open $::env(RESULTS_DIR)/opened_nets.txt w]
puts $handle [join $opened \n]
close $handle
set handle [open $::env(RESULTS_DIR)/spares_used.txt w]
puts $handle "# Spares in use after release 1.6's ECO, written by eco/release_1.6/start_refused.tcl"
puts $handle [join [lsort $used] \n]
close $handle
set handle [open $::env(RESULTS_DIR)/spare_flops_used.txt w]
puts $handle "# Spare flops in use after release 1.6's ECO, written by eco/release_1.6/start_refused.tcl"
foreach name [lsort $used] {
    if {[lindex [spare_parse $name] 1] eq "sdfhx1"} {
        puts $handle $name
    }
}
close $handle
close $report
