# gemm_tile_c4, the tile of the four-column derivative, 800 MHz grade (core_clk at 1.25 ns)
include = ["signoff/gemm_tile_c4.limits.toml"]
design = "designs/gemm_tile_c4.json"

[files]
synth = "build/gemm_tile_c4/synth/gemm_tile_c4.v"
def = "build/gemm_tile_c4/results/asap7/gemm_tile_c4/base/6_final.def"
gds = "build/gemm_tile_c4/results/asap7/gemm_tile_c4/base/6_final.gds"

# Modes, as the five-column tile's (constraints/signoff_sdc.tcl)
[[mode]]
name = "func"
sdc = ["constraints/gemm_tile.sdc"]
vars = { CORE_PERIOD_FUNC = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/gemm_tile.sdc"]
vars = { CORE_PERIOD_FUNC = "1250" }

# The engine testbench, an extra bench here, holds the two SRAMs around the tile
[[macro]]
name = "fakeram7_256x32"

# Activity for power and drop: the sustained workload
# It is named by its plusargs, because every run also carries the folder of the derivative's
# streams and so has a longer name than the released tile's.
[power]
workload = "+test=workload +cases=build/c4/src/tests/cases/tile"

# Port budgets of the tile inside the engine, as the five-column tile's (constraints/gemm_tile.sdc)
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

# The derivative's engine testbench, which tests the tile where it stands in gemm_engine_c4
[[extra_bench]]
top = "gemm_engine_tb"
files = ["build/c4/src/rtl/engine_pkg.sv", "build/c4/src/rtl/sync_2ff.sv", "build/c4/src/rtl/reset_sync.sv",
         "build/c4/src/rtl/sram_256x32.sv", "build/c4/src/rtl/asg_intake.sv", "build/c4/src/rtl/csr_builder.sv",
         "build/c4/src/rtl/block_walker.sv", "build/c4/src/rtl/operand_port.sv",
         "build/c4/src/rtl/weight_distributor.sv", "build/c4/src/rtl/act_ingress.sv", "build/c4/src/rtl/act_skew.sv",
         "build/c4/src/rtl/psum_egress.sv", "build/c4/src/rtl/ahb_regs.sv", "build/c4/src/rtl/cdc_bridge.sv",
         "build/c4/src/rtl/job_ctrl.sv", "build/c4/src/rtl/gemm_engine.sv",
         "build/c4/src/tb/gemm_tb_pkg.sv", "build/c4/src/tb/gemm_tb_opmem.sv", "build/c4/src/tb/gemm_tb_west.sv",
         "build/c4/src/tb/gemm_tb_asg.sv", "build/c4/src/tb/gemm_tb_south.sv", "build/c4/src/tb/gemm_tb_east.sv",
         "build/c4/src/tb/gemm_engine_tb.sv"]
plusargs = ["+test=workload_row +cases=build/c4/src/tests/cases", "+test=random +seed=1 +cases=build/c4/src/tests/cases",
            "+test=latency +cases=build/c4/src/tests/cases", "+test=core_reset +cases=build/c4/src/tests/cases",
            "+test=small +cases=build/c4/src/tests/cases"]
