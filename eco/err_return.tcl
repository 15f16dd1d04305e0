# Release 1.2 ECO on release 1.1's routed engine: STATUS.ERR_RETURN and ID 0x45524702
#
# The change is written against the 1.1 netlist by query. Registers are found by their RTL
# names, ports by name, and the logic that loads a register like an existing one is copied from
# that register's own fan-in, so that shared enables and resets are reused as they are. New
# cells go into free sites next to their logic, with every start cell fixed, and only the nets
# whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set report_file $::env(REPORTS_DIR)/eco_err_return.rpt
set drc_file $::env(REPORTS_DIR)/eco_err_return_drc.rpt
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)

set report [open $report_file w]
proc note {line} {
    puts "ECO: $line"
    puts $::report $line
}

# Extraction, one SPEF for each corner, which the timer sees only once read back
define_process_corner -ext_model_index 0 X
proc extract_corners {stem} {
    foreach corner $::env(CORNERS) {
        set spef $::env(OBJECTS_DIR)/eco_err_return_${stem}_$corner.spef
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

# Timing of the start database
extract_corners before
timing_figures before

# Start state
set start_cells {}
set start_pins {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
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

# Lookups
# The database keeps bus brackets in instance names escaped.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain {name} {
    string map {\\[ [ \\] ]} $name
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

proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

# The register's inverted output: every flop of the design drives QN
proc register_qn {name} {
    pin_net [instance $name] QN
}

# The net behind an input port's buffer, which the new logic loads instead of the port itself
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "ECO: no port $name"
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
        error "ECO: port $name does not drive exactly one buffer"
    }
    pin_net [lindex $loads 0] Y
}

# New cells and nets
set new_cells {}
set cell_count 0
proc new_net {} {
    set name "eco_err_return_net_[incr ::net_count]"
    odb::dbNet_create $::block $name
}
set net_count 0

proc new_cell {master name} {
    set lib_master [$::db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "ECO: no cell $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    lappend ::new_cells $inst
    return $inst
}

# gate MASTER {PIN NET ...}: a new gate on the given input nets, and its output net
set gate_memo {}
proc gate {master inputs} {
    set key [list $master {*}[lmap {pin net} $inputs {$net getName}]]
    if {[dict exists $::gate_memo $key]} {
        return [dict get $::gate_memo $key]
    }
    set inst [new_cell $master "eco_err_return_[incr ::cell_count]"]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set out [new_net]
    [$inst findITerm Y] connect $out
    dict set ::gate_memo $key $out
    return $out
}

proc inv {net} {
    gate INVx1_ASAP7_75t_L [list A $net]
}

# Copy of a register's private fan-in
# Cells on paths from the substituted registers (the register itself among them) are copied,
# with those registers replaced; every other net is shared as it is. Buffers on copied paths
# are left out.
proc depends {net substitutes depth} {
    set driver [driver $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        return [dict exists $substitutes [plain [$inst getName]]]
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [depends [$iterm getNet] $substitutes [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

proc copy_cone {net substitutes {root 0}} {
    set driver [driver $net]
    set inst [$driver getInst]
    if {[is_register $inst]} {
        if {[dict exists $substitutes [plain [$inst getName]]]} {
            return [register_qn [dict get $substitutes [plain [$inst getName]]]]
        }
        return $net
    }
    if {!$root && ![depends $net $substitutes 6]} {
        return $net
    }
    if {[is_buffer $inst]} {
        return [copy_cone [pin_net $inst A] $substitutes]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName] [copy_cone [$iterm getNet] $substitutes]
        }
    }
    gate [[$inst getMaster] getName] $inputs
}

# A new register beside an existing one of the same clock and chain
# It takes the sibling's clock and scan enable, and enters the chain right after the sibling:
# the chain's next flop now shifts from the new register.
proc new_register {name sibling} {
    set model [instance $sibling]
    set inst [new_cell [[$model getMaster] getName] [escaped $name]]
    [$inst findITerm CLK] connect [pin_net $model CLK]
    [$inst findITerm SE] connect [pin_net $model SE]
    [$inst findITerm QN] connect [new_net]

    # Next flop of the chain, behind any hold cells on the hop
    set net [pin_net $model QN]
    set next NULL
    while {$next eq "NULL"} {
        set hop NULL
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            } elseif {[is_buffer $load] && $load ne [[driver $net] getInst]} {
                set hop $load
            }
        }
        if {$next eq "NULL"} {
            if {$hop eq "NULL"} {
                error "ECO: no chain successor of $sibling"
            }
            set net [pin_net $hop Y]
        }
    }
    set shift_net [$next getNet]
    $next disconnect
    [$inst findITerm SI] connect $shift_net
    $next connect [pin_net $inst QN]
    note "scan: $name shifts after $sibling and before [[$next getInst] getName]"
    lappend ::chain_inserts $sibling $name
    return $inst
}
set chain_inserts {}

# The router follows every change from here on, so that only the changed nets are routed again
global_route -start_incremental

# Registers
set flag_name {u_operand_port.err_return_q$_SDFFE_PP0P_}
set hold_name {u_cdc_bridge.status_hold_q[16]$_SDFFE_PP0P_}
set snapshot_name {u_cdc_bridge.snapshot_q[16]$_SDFFE_PP0P_}
set status_name {u_ahb_regs.err_return_q$_SDFFE_PP0P_}

set flag [new_register $flag_name {u_operand_port.rsp_valid_q$_SDFF_PP0_}]
set hold [new_register $hold_name {u_cdc_bridge.status_hold_q[6]$_SDFFE_PP0P_}]
set snapshot [new_register $snapshot_name {u_cdc_bridge.snapshot_q[6]$_SDFFE_PP0P_}]
set status [new_register $status_name {u_ahb_regs.err_no_list_q$_SDFFE_PP0P_}]

# Stray-return flag
# Set by a return with nothing outstanding, cleared by the start's take and the core reset:
# D = reset_n & !take & (flag | stray). Every flop drives QN, so the inputs are inverted.
set outstanding_qn {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend outstanding_qn [register_qn "u_operand_port.outstanding_q\[$bit\]\$_SDFF_PP0_"]
}
if {[$block findInst [escaped {u_operand_port.outstanding_q[5]$_SDFF_PP0_}]] ne "NULL"} {
    error "ECO: the outstanding count has more than five bits"
}
set none_outstanding [gate AND5x1_ASAP7_75t_L [list A [lindex $outstanding_qn 0] B [lindex $outstanding_qn 1] \
    C [lindex $outstanding_qn 2] D [lindex $outstanding_qn 3] E [lindex $outstanding_qn 4]]]
set returned [inv [register_qn {u_operand_port.rsp_valid_q$_SDFF_PP0_}]]
set stray_n [gate NAND2x1_ASAP7_75t_L [list A $returned B $none_outstanding]]
set set_or_hold [gate NAND2x1_ASAP7_75t_L [list A [register_qn $flag_name] B $stray_n]]

# start_take = (state_q == IDLE) && (start_request_core != start_ack_q), IDLE being 0
set idle [gate AND3x1_ASAP7_75t_L [list A [register_qn {u_job_ctrl.state_q[0]$_SDFFE_PP0P_}] \
    B [register_qn {u_job_ctrl.state_q[1]$_SDFFE_PP0P_}] C [register_qn {u_job_ctrl.state_q[2]$_SDFFE_PP0P_}]]]
set start_pending [gate XOR2x1_ASAP7_75t_L [list A [register_qn {u_cdc_bridge.u_request_sync.stable[1]$_DFF_P_}] \
    B [register_qn {u_cdc_bridge.start_ack_q$_SDFFE_PP0P_}]]]
set take_n [gate NAND2x1_ASAP7_75t_L [list A $idle B $start_pending]]
set core_reset_n [inv [register_qn {u_core_reset.stages[1]$_DFF_PN0_}]]
set flag_d [gate AND3x1_ASAP7_75t_L [list A $core_reset_n B $take_n C $set_or_hold]]
[$flag findITerm D] connect $flag_d

# Held word, snapshot and STATUS bit, each loaded like ERR_NO_LIST's
[$hold findITerm D] connect [copy_cone [pin_net [instance {u_cdc_bridge.status_hold_q[6]$_SDFFE_PP0P_}] D] \
    [dict create {u_cdc_bridge.status_hold_q[6]$_SDFFE_PP0P_} $hold_name {u_job_ctrl.err_no_list$_SDFFE_PP0P_} $flag_name] 1]
[$snapshot findITerm D] connect [copy_cone [pin_net [instance {u_cdc_bridge.snapshot_q[6]$_SDFFE_PP0P_}] D] \
    [dict create {u_cdc_bridge.snapshot_q[6]$_SDFFE_PP0P_} $snapshot_name {u_cdc_bridge.status_hold_q[6]$_SDFFE_PP0P_} $hold_name] 1]
[$status findITerm D] connect [copy_cone [pin_net [instance {u_ahb_regs.err_no_list_q$_SDFFE_PP0P_}] D] \
    [dict create {u_ahb_regs.err_no_list_q$_SDFFE_PP0P_} $status_name {u_cdc_bridge.snapshot_q[6]$_SDFFE_PP0P_} $snapshot_name] 1]

# Read data
# A read of ID or STATUS loads HRDATA at the end of its address phase, when the slave is ready
# and out of reset. For ID, bit 0 is now forced low and bit 1 high; for STATUS, bit 7 takes
# ERR_RETURN, where 1.1 read 0.
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend address [port_net "ahb_haddr\[$bit\]"]
}
set other_size [gate OR4x1_ASAP7_75t_L [list A [port_net ahb_hwrite] B [port_net {ahb_hsize[2]}] \
    C [port_net {ahb_hsize[0]}] D [register_qn {u_ahb_regs.hreadyout_q$_SDFF_PP1_}]]]
set address_high [gate OR4x1_ASAP7_75t_L [list A [lindex $address 11] B [lindex $address 10] \
    C [lindex $address 9] D [lindex $address 8]]]
set address_middle [gate OR4x1_ASAP7_75t_L [list A [lindex $address 7] B [lindex $address 6] \
    C [lindex $address 5] D [lindex $address 4]]]
set address_low [gate OR3x1_ASAP7_75t_L [list A [lindex $address 2] B [lindex $address 1] C [lindex $address 0]]]
set no_match [gate OR4x1_ASAP7_75t_L [list A $other_size B $address_high C $address_middle D $address_low]]
set selected_read [gate AND5x1_ASAP7_75t_L [list A [port_net fabric_rst_n] B [port_net ahb_hsel] \
    C [port_net ahb_hready] D [port_net {ahb_htrans[1]}] E [port_net {ahb_hsize[1]}]]]
set match [inv $no_match]
set read_n [gate NAND2x1_ASAP7_75t_L [list A $selected_read B $match]]
set read_id [gate NOR2x1_ASAP7_75t_L [list A $read_n B [lindex $address 3]]]
set read_status [gate AND4x1_ASAP7_75t_L [list A $selected_read B $match C [lindex $address 3] \
    D [inv [register_qn $status_name]]]]

proc patch_d {register master inputs} {
    set inst [instance $register]
    set d [[$inst findITerm D] getNet]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect [gate $master [concat [list A $d] $inputs]]
}
patch_d {u_ahb_regs.hrdata_q[0]$_SDFFE_PP0P_} AND2x2_ASAP7_75t_L [list B [inv $read_id]]
patch_d {u_ahb_regs.hrdata_q[1]$_SDFFE_PP0P_} OR2x2_ASAP7_75t_L [list B $read_id]
patch_d {u_ahb_regs.hrdata_q[7]$_SDFFE_PP0P_} OR2x2_ASAP7_75t_L [list B $read_status]

note "[llength $new_cells] cells added: [join [lsort [lmap inst $new_cells {[$inst getMaster] getName}]] {, }]"

# Placement
# Each new cell goes to the free site nearest to the middle of the start cells that it connects
# to. Fill under it is removed, and no start cell moves. Clock, scan-enable and other nets with
# many pins do not pull.
set fill_masters [lsort -unique $::env(FILL_CELLS)]
proc is_fill {inst} {
    expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
            || [[$iterm getMTerm] getName] in {CLK SE} || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

proc free_site {x y width} {
    set best {}
    set best_cost inf
    foreach row $::rows {
        lassign $row row_y x0 x1 orient site
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost || $x1 - $x0 < $width} {
            continue
        }
        set blocks {}
        if {[dict exists $::occupied $row_y]} {
            foreach entry [dict get $::occupied $row_y] {
                lassign $entry bx0 bx1 inst
                if {$bx1 > $x0 && $bx0 < $x1 && ($inst eq "NEW" || ![is_fill $inst])} {
                    lappend blocks [list $bx0 $bx1]
                }
            }
        }
        set blocks [lsort -integer -index 0 $blocks]
        # Gaps between blocking cells, each tried at the site nearest to x
        set start $x0
        foreach gap [concat $blocks [list [list $x1 $x1]]] {
            lassign $gap bx0 bx1
            set end [expr {min($bx0, $x1)}]
            if {$end - $start >= $width} {
                set px [expr {min(max($x - $width / 2, $start), $end - $width)}]
                set px [expr {$x0 + (($px - $x0) / $site) * $site}]
                if {$px < $start} {
                    incr px $site
                }
                if {$px + $width <= $end} {
                    set cost [expr {abs($px + $width / 2 - $x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $px $row_y $orient]
                    }
                }
            }
            set start [expr {max($start, $bx1)}]
        }
    }
    if {$best eq ""} {
        error "ECO: no free site near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    return $best
}

set removed_fill {}
proc place_cell {inst x y} {
    set width [[$inst getMaster] getWidth]
    lassign [free_site $x $y $width] px py orient
    set kept {}
    foreach entry [expr {[dict exists $::occupied $py] ? [dict get $::occupied $py] : {}}] {
        lassign $entry bx0 bx1 other
        if {$other ne "NEW" && $bx1 > $px && $bx0 < $px + $width && [is_fill $other]} {
            lappend ::removed_fill [$other getName]
            odb::dbInst_destroy $other
        } else {
            lappend kept $entry
        }
    }
    lappend kept [list $px [expr {$px + $width}] NEW]
    dict set ::occupied $py $kept
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
}

# Targets: start cells fixed, new cells at the middle of their neighbours, settled in a few rounds
set targets {}
foreach inst $new_cells {
    dict set targets [$inst getName] {}
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach other [neighbours $inst] {
            if {[dict exists $targets [$other getName]]} {
                set point [dict get $targets [$other getName]]
                if {$point eq ""} {
                    continue
                }
                lassign $point x y
            } else {
                lassign [$other getLocation] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] > 0} {
            dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $new_cells {
    set point [dict get $targets [$inst getName]]
    if {$point eq ""} {
        error "ECO: [$inst getName] connects to no placed cell"
    }
    place_cell $inst {*}$point
}
note "[llength $removed_fill] fill cells removed under the new cells"
check_placement -verbose

# Routing
# Nets whose pins changed, and the new ones, lose their wires and are routed again from
# incremental global routes. The detailed router keeps every other wire unless it must move one
# to clear a violation.
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental
note "[llength $rerouted] nets to route: [join [lsort $rerouted] {, }]"

set route_args [list -output_drc $drc_file -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {![design_is_routed]} {
    error "ECO: nets are left unrouted"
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
check_antennas -report_file $::env(REPORTS_DIR)/eco_err_return_antennas.log

# Fill where a new cell took less than the fill it replaced, and supplies
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach inst $new_cells {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ECO: [$inst getName]/$pin is not on a supply"
        }
    }
}

# Changes against the start
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added "$name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $start_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set removed {}
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed "$name [lindex $entry 0]"
    }
}
note "[llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
foreach line $added {
    note "added $line"
}
foreach line $removed {
    note "removed $line"
}
foreach name [concat $resized $moved] {
    note "changed $name"
}

# Timing at every corner, on extracted parasitics
extract_corners after
timing_figures after
# New and changed register inputs, and the chain hops out of the new registers
set watched {}
foreach inst [lrange $new_cells 0 3] {
    lappend watched [pin_net $inst D] [pin_net $inst SI] [pin_net $inst QN]
}
foreach name {{u_ahb_regs.hrdata_q[0]$_SDFFE_PP0P_} {u_ahb_regs.hrdata_q[1]$_SDFFE_PP0P_} {u_ahb_regs.hrdata_q[7]$_SDFFE_PP0P_}} {
    lappend watched [pin_net [instance $name] D]
}
foreach net $watched {
    set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    foreach corner $::env(CORNERS) {
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -to $loads -path_delay $delay -corner $corner -sort_by_slack]
            if {[llength $paths] == 0} {
                error "ECO: no $delay path to the loads of [$net getName]"
            }
            lappend slacks [get_property [lindex $paths 0] slack]
        }
        lassign $slacks setup hold
        note [format "loads of %-28s %-5s setup %8.2f  hold %8.2f" [$net getName] $corner $setup $hold]
    }
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Results of the flow variant: the routed database, its constraints, and the chain listings
# with the new registers after their siblings
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_START_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
foreach listing [glob $::env(ECO_START_DIR)/scan_chain_*.txt] {
    set handle [open $listing]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set out {}
    foreach line $lines {
        lappend out $line
        foreach {sibling name} $chain_inserts {
            if {$line eq [escaped $sibling]} {
                lappend out [escaped $name]
            }
        }
    }
    set handle [open $::env(RESULTS_DIR)/[file tail $listing] w]
    puts $handle [join $out "\n"]
    close $handle
}
close $report
