include = "signoff/gemm_tile.limits.toml"
design = "designs/gemm_tile.json"

[files]
synth = "build/gemm_tile/synth/gemm_tile.v"
def = "build/gemm_tile/results/asap7/gemm_tile/base/6_final.def"
gds = "build/gemm_tile/results/asap7/gemm_tile/base/6_final.gds"

# The testbench holds the engine around the tile, with its two SRAMs
[[macro]]
name = "fakeram7_256x32"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gemm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_tile.sdc"]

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

# The tile at its own ports, where the valid pipeline's extra loads show on psum_out
[[extra_bench]]
top = "gemm_tile_tb"
files = ["tests/tile/gemm_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
