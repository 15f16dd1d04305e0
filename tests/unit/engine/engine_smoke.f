rtl/gemm_pkg.sv
rtl/engine_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x32.sv
rtl/leading_zeros.sv
rtl/lza.sv
rtl/pe.sv
rtl/gemm_tile.sv
rtl/asg_intake.sv
rtl/csr_builder.sv
rtl/block_walker.sv
rtl/operand_port.sv
rtl/weight_distributor.sv
rtl/act_ingress.sv
rtl/act_skew.sv
rtl/psum_egress.sv
rtl/ahb_regs.sv
rtl/cdc_bridge.sv
rtl/job_ctrl.sv
rtl/gemm_engine.sv
tests/unit/engine/fakeram7_256x32.sv
tests/unit/engine/ICGx1_ASAP7_75t_L.sv
tests/unit/engine/engine_smoke_tb.sv
