# gemm_tile, in ps and fF

source [file join [file dirname [file normalize [info script]]] signoff_sdc.tcl]

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "gemm_tile.sdc: unknown mode '$mode'"
}

# core_clk
# The functional period is the grade's (signoff_sdc.tcl); scan shift runs at 100 MHz in both.
set period [dict get [list func [grade_core_period] shift 10000] $mode]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable
# Sign-off holds scan_en at its mode's value (0 in func, 1 in shift), which cuts the paths of the
# other mode. The flow leaves it free, so that the scan chains' short hops get hold repair too.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Drivers and loads
# The views leave the driver out, because the timing model would add its delay to every arc.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)] || !$::env(SDC_WITHOUT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The budgets count from the mean clock arrival at the tile's registers. A neighbour's register
# (clock to output about 60 ps at the slow corner), its path to its pin and a 12 um channel take at
# most 400 ps before our pins. The weights leave a register in the channel that feeds four tiles,
# so their wire and buffers run over about 290 um and take 450 ps. After our outputs the channel,
# the neighbour's path to its edge register and its setup take 400 ps. Every port has a register
# at the tile's edge, so our own share of a crossing stays far below what the neighbour allows it,
# and a crossing (sender, channel, receiver) fits in one period less the uncertainty.
#
# For hold, every input leaves a register at the sender's edge (a neighbour tile's, or one of the
# engine's for the west column and the weights), through its output buffer: at the fast corner,
# early-derated, SDFHx1's clock to output gives at least 27 ps and the buffer 9 ps, 36 ps after
# the sender's clock. The engine clocks every register within 20 ps of the mean (release 1.0
# at the fast corner: tile clock pins within 11.8 ps, its own registers 8.9 ps before to 12.3 ps
# after the mean), and 5% early and late derates on the clock path that sender and receiver do
# not share (under 150 ps at the fast corner) part them by 15 ps more. So an input changes at
# least 36 - 20 - 15 = 1 ps after the mean arrival. The budget counts 0 ps, the most that the
# sign-off port limit allows, and each tile pads its own inputs to it. (Release 1.0 counted
# -20 ps, which cost every input about two more hold buffers, and flat timing then read
# tile-to-tile hold at +54.2 ps.) An output then owes the neighbour no hold time (0 ps).
set outside [at_mean_arrival core_clk]
set edge_inputs [get_ports {act_in_valid* act_in_bank* act_in_data* psum_in* tile_rst scan_en scan_in*}]
set weight_inputs [get_ports {wt_data* wt_we* wt_bank}]

set_input_delay {*}$outside -max 400 $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs
set_input_delay {*}$outside -max 450 $weight_inputs
set_input_delay {*}$outside -min 0 $weight_inputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
