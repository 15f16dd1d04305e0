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
set period [dict get {func 1250 shift 10000} $mode]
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
# For hold, adjacent tiles' clock pins may differ by 20 ps, and 5% early and late derates on
# each tile's own tree (about 200 ps) part them by 20 ps more. Against that the neighbour's
# register gives at least 27 ps (SDFHx1 at the fast corner, derated), of which we count 20 ps.
# So an input may change 20 ps before the mean arrival (-20 ps), and each tile pads its own inputs.
# An output then owes the neighbour no hold time (0 ps).
set outside [at_mean_arrival core_clk]
set edge_inputs [get_ports {act_in_valid* act_in_bank* act_in_data* psum_in* tile_rst scan_en scan_in*}]
set weight_inputs [get_ports {wt_data* wt_we* wt_bank}]

set_input_delay {*}$outside -max 400 $edge_inputs
set_input_delay {*}$outside -min -20 $edge_inputs
set_input_delay {*}$outside -max 450 $weight_inputs
set_input_delay {*}$outside -min -20 $weight_inputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
