# gemm_engine, in ps and fF

source [file join [file dirname [file normalize [info script]]] signoff_sdc.tcl]

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "gemm_engine.sdc: unknown mode '$mode'"
}

# core_clk
# The functional period is the grade's (signoff_sdc.tcl); scan shift runs at 100 MHz in both.
set core_func_period [grade_core_period]
set core_period [dict get [list func $core_func_period shift 10000] $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric_clk
set fabric_period [dict get {func 2000 shift 10000} $mode]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own arcs carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Scan enable
# Sign-off holds scan_en at its mode's value (0 in func, 1 in shift), which cuts the paths of the
# other mode. The flow leaves it free, so that the short scan hops get hold repair too.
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

# Port groups
set west_inputs [get_ports {west_act_valid west_act_last west_act_data[*]}]
set west_outputs [get_ports west_act_ready]
set east_inputs [get_ports east_act_ready]
set east_outputs [get_ports {east_act_valid east_act_last east_act_data[*]}]
set south_outputs [get_ports {south_psum_valid south_psum_last south_psum_data[*]}]
set asg_inputs [get_ports {asg_valid asg_data[*]}]
set asg_outputs [get_ports asg_ready]
set op_inputs [get_ports {op_req_ready op_rsp_valid op_rsp_data[*]}]
set op_outputs [get_ports {op_req_valid op_req_addr[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Chains 0 to 7 run on core_clk and chain 8 on fabric_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_inputs [get_ports {scan_in[8]}]
set fabric_scan_outputs [get_ports {scan_out[8]}]

# Port budgets
# Every budget counts from the mean clock arrival at the engine's own registers, as the chip
# counts it. In shift every port has 40% of its clock's period.
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

if {$mode eq "func"} {
    set west_budget 500
    set east_budget 500
    set south_budget 560
    set asg_budget 625
    set op_budget 815
    set ahb_budget 1000
} else {
    set west_budget 4000
    set east_budget 4000
    set south_budget 4000
    set asg_budget 4000
    set op_budget 4000
    set ahb_budget 4000
}
set core_scan_budget [expr {0.4 * $core_period}]
set fabric_scan_budget [expr {0.4 * $fabric_period}]

# West and east activations
set_input_delay {*}$core_outside -max $west_budget $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max $west_budget $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs
set_input_delay {*}$core_outside -max $east_budget $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max $east_budget $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# South partial sums
set_output_delay {*}$core_outside -max $south_budget $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# Assignment stream
set_input_delay {*}$core_outside -max $asg_budget $asg_inputs
set_input_delay {*}$core_outside -min 0 $asg_inputs
set_output_delay {*}$core_outside -max $asg_budget $asg_outputs
set_output_delay {*}$core_outside -min 0 $asg_outputs

# Operand port
set_input_delay {*}$core_outside -max $op_budget $op_inputs
set_input_delay {*}$core_outside -min 0 $op_inputs
set_output_delay {*}$core_outside -max $op_budget $op_outputs
set_output_delay {*}$core_outside -min 0 $op_outputs

# AHB slave and fabric_rst_n
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan
# scan_en is timed against core_clk alone. Its paths into the fabric flops then count as a
# crossing and keep the crossing's bound, where a fabric_clk delay would add the fabric
# budget to every core flop's enable.
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max $fabric_scan_budget $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# In the flow scan_en is free, yet it changes only between shift and capture with the clocks
# at the shift rate, so its paths get the shift period (eight core_clk periods) and not the
# functional one. Sign-off holds scan_en constant and never sees these two lines.
if {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]} {
    set_multicycle_path 8 -setup -from [get_ports scan_en]
    set_multicycle_path 7 -hold -from [get_ports scan_en]
}

# Core reset
# core_rst_n is asserted asynchronously, so it has no clock and no hold check. It is bounded
# instead, so that its assertion reaches the reset synchronizers of both domains and the output
# gating within one functional core_clk period of the grade, in both modes.
set_max_delay $core_func_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Domain crossings
# core_clk and fabric_clk are asynchronous, and they meet only in the CDC bridge's handshakes and
# the reset synchronizers. Each crossing is bounded by one functional core_clk period of the grade,
# in both modes, so that a snapshot or start word is settled before the toggle that announces it
# has passed its synchronizer: a toggle caught just before a core edge is through the
# synchronizer one period after launch, so the word must settle within that period. Hold is
# meaningless between unrelated clocks.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
