# SRAM clocks back on the register tree, port budgets on the built tree, and repair

source [file join $::env(ENGINE_FLOW) plan.tcl]
set block [ord::get_db_block]

# SRAM clock pins
# Each gets a buffer of its own beside the leaf buffer of its neighbour register, fed from the
# same net, so that it sees that register's latency without loading the leaf or the trunk with
# its 25 fF clock pin.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach entry $::engine_sram_clocks {
    lassign $entry sram_name register_name register_pin
    set sram [$block findInst $sram_name]
    set net [[[$block findInst $register_name] findITerm $register_pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] getFirstInput] getNet]
            break
        }
    }
    set name [string map {. _ / _ \\ {} \[ _ \] _} $sram_name]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_${name}]
    set leaf [odb::dbNet_create $block clknet_${name}]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    [$sram findITerm clk] connect $leaf
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "Engine: $sram_name clock from [$net getName] through [$buffer getName]"
}

# Input ports that the flow's port buffering left without a buffer
source $::env(FLOW_COMMON)/port_buffers.tcl
project_buffer_input_ports [get_lib_cells -quiet BUFx2_ASAP7_75t_L]

detailed_placement

# Balance of the tile clock pins and the SRAM clocks
source [file join $::env(ENGINE_FLOW) clock_balance.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
engine_balance_clocks
detailed_placement

# Constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement

# Repair: setup, then hold on the ends that miss the margin, with the delay cells free
source $::env(FLOW_COMMON)/hold_repair.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
