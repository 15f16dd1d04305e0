# gemm_tile, 900 MHz grade (core_clk at 1.111 ns)
include = ["signoff/gemm_tile_900.limits.toml", "signoff/gemm_tile.shared.toml"]
design = "designs/gemm_tile_900.json"

# Modes
# One constraint file serves both modes and both grades. CORE_PERIOD_FUNC is the grade's
# functional core_clk period in ps (constraints/signoff_sdc.tcl).
[[mode]]
name = "func"
sdc = ["constraints/gemm_tile.sdc"]
vars = { CORE_PERIOD_FUNC = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/gemm_tile.sdc"]
vars = { CORE_PERIOD_FUNC = "1111" }
