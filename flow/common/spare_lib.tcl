# Spare cells: what a cluster holds at each level, how its cells are named, and the registers
# they serve. Sourced by the placement hook that creates them (spares.tcl), by the inventory
# check (scripts/spare_inventory.tcl) and by the base digest (scripts/base_digest.tcl).
#
# A cluster is a fixed list of kit cells in LVT, named directly: the synthesis dont-use list
# does not apply to cells that the layout creates (doc/design_review.rst, H5). Every cell is named
# spare_<cluster>_<kind>_<n>, the kind being the master's base name in lower case, such as
# spare_r0c3n_nand2x1_1, so that checks and the chip team find them by name. Cluster names hold
# no underscore.

set ::spare_flavour _ASAP7_75t_L

# Kinds and counts of one cluster, in creation order
set ::spare_contents(tile) {
    SDFHx1 1 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 INVx1 2 HB1xp67 1 TIEHIx1 1 TIELOx1 1
}
set ::spare_contents(engine) {
    SDFHx1 2 NAND2x1 4 NOR2x1 4 AOI22x1 2 OAI22x1 2 XOR2x1 1 INVx1 3 BUFx4 1 HB1xp67 1 TIEHIx1 1 TIELOx1 1
}

# Reach: every register of the level (the engine: of its own logic) has a cluster within this
# Manhattan distance (um) of its origin, measured to the cluster's centre
set ::spare_reach(tile) 15.0
set ::spare_reach(engine) 50.0

# The placement hook plans for this much less reach (um), for the moves of legalization, the tree
# and repair after it
set ::spare_plan_margin(tile) 2.5
set ::spare_plan_margin(engine) 5.0

# Units of the engine's own logic, each with the register name patterns that make it up. The
# east FIFO is act_ingress's east store and its pointers; act_ingress's other registers form
# the unit act_ingress.
set ::spare_engine_units {
    asgintake {u_asg_intake.*}
    csrbuilder {u_csr_builder.*}
    blockwalker {u_block_walker.*}
    operandport {u_operand_port.*}
    weightdistributor {u_weight_distributor.*}
    ahbregs {u_ahb_regs.*}
    cdcbridge {u_cdc_bridge.*}
    jobctrl {u_job_ctrl.*}
    actingress {u_act_ingress.*}
    actskew {u_act_skew.*}
    psumegress {u_psum_egress.*}
    eastfifo {u_act_ingress.east_*}
}

# Units whose clusters hold flops of both domains: the AHB slave and the CDC bridge
set ::spare_fabric_units {ahbregs cdcbridge}

# Release 1.2's change decomposed into spare kinds, with half again as margin: what the clusters
# within the reach of the units below must hold together (H5). The change was 34 cells; in spare
# kinds it is 22 INV, 23 NAND2, 17 NOR2, 3 AOI22, 1 XOR2 and 4 flops (doc/integration.rst).
set ::spare_change_units {ahbregs cdcbridge operandport jobctrl}
set ::spare_change_need {INVx1 33 NAND2x1 35 NOR2x1 26 AOI22x1 5 XOR2x1 2 SDFHx1 6}

proc spare_master_name {kind} {
    return ${kind}$::spare_flavour
}

proc spare_inst_name {cluster kind index} {
    return spare_${cluster}_[string tolower $kind]_$index
}

# Cluster and kind of a spare's name, or {} for a name that is not a spare's
proc spare_parse {name} {
    if {[regexp {^spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index]} {
        return [list $cluster $kind $index]
    }
    return {}
}

# The expected cells of a cluster: a list of {name master}
proc spare_cluster_cells {level cluster} {
    set cells {}
    foreach {kind count} $::spare_contents($level) {
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [spare_inst_name $cluster $kind $i] [spare_master_name $kind]
        }
    }
    return $cells
}

# Clock port of a cluster's n-th flop
proc spare_flop_clock {cluster index} {
    if {$cluster in $::spare_fabric_units && $index == 0} {
        return fabric_clk
    }
    return core_clk
}

# Flip-flops of the block (registers, not clock gates), spares included
proc spare_is_flop {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    string match {[SD]*F[HL]*} [$master getName]
}

# Centre (dbu) of a cluster's placed cells
proc spare_centre {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# Tie-cell output nets: nets driven by a TIEHI or TIELO
proc spare_is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Whether an output pin drives anything: no net, or a net with no other pin and no port
proc spare_output_loaded {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach other [$net getITerms] {
        if {$other ne $iterm} {
            return 1
        }
    }
    return 0
}

# An unused spare flop: D, SI and SE on tie nets and no output loaded. Any other flop must be on
# a scan chain or be a used spare that the level lists (H4).
proc spare_flop_unused {inst} {
    foreach pin {D SI SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![spare_is_tie_net [$iterm getNet]]} {
            return 0
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [spare_output_loaded $iterm]} {
            return 0
        }
    }
    return 1
}
