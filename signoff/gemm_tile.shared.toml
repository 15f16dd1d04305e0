# gemm_tile: the part of the sign-off configuration that both speed grades share
# Both grades sign off the same layout, so they read the same files, bench and budgets; each
# grade's own file (gemm_tile.toml, gemm_tile_900.toml) adds its limits, its design file and
# its modes, which differ only in the functional core_clk period.

[files]
synth = "build/gemm_tile/synth/gemm_tile.v"
def = "build/gemm_tile/results/asap7/gemm_tile/base/6_final.def"
gds = "build/gemm_tile/results/asap7/gemm_tile/base/6_final.gds"

# The engine testbench, an extra bench here, holds the two SRAMs around the tile
[[macro]]
name = "fakeram7_256x32"

# Activity for power and drop: the sustained workload, as the specification states
[power]
workload = "test=workload"

# Port budgets of the tile inside the engine, derived in constraints/gemm_tile.sdc
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement"

# The engine testbench, which tests the tile where it stands in the engine
[[extra_bench]]
top = "gemm_engine_tb"
files = ["rtl/engine_pkg.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/sram_256x32.sv",
         "rtl/asg_intake.sv", "rtl/csr_builder.sv", "rtl/block_walker.sv", "rtl/operand_port.sv",
         "rtl/weight_distributor.sv", "rtl/act_ingress.sv", "rtl/act_skew.sv", "rtl/psum_egress.sv",
         "rtl/ahb_regs.sv", "rtl/cdc_bridge.sv", "rtl/job_ctrl.sv", "rtl/gemm_engine.sv",
         "tb/gemm_tb_pkg.sv", "tb/gemm_tb_opmem.sv", "tb/gemm_tb_west.sv", "tb/gemm_tb_asg.sv",
         "tb/gemm_tb_south.sv", "tb/gemm_tb_east.sv", "tb/gemm_engine_tb.sv"]
plusargs = ["+test=workload_row", "+test=random +seed=1", "+test=latency", "+test=core_reset", "+test=small"]
