# gemm_engine, 900 MHz grade (core_clk at 1.111 ns)
include = ["signoff/gemm_engine_900.limits.toml", "signoff/gemm_engine.shared.toml", "signoff/gemm_engine.files.toml", "signoff/gemm_engine.bumps.toml"]
design = "designs/gemm_engine_900.json"
patience = 4

# Modes
# One constraint file serves both modes and both grades. CORE_PERIOD_FUNC is the grade's
# functional core_clk period in ps, which also bounds the crossings and core_rst_n
# (constraints/signoff_sdc.tcl).
[[mode]]
name = "func"
sdc = ["constraints/gemm_engine.sdc"]
vars = { CORE_PERIOD_FUNC = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/gemm_engine.sdc"]
vars = { CORE_PERIOD_FUNC = "1111" }

# The hardened tile, one layout for both grades, with the tile's sign-off run of this grade:
# its verdict for the levels check and its power at this grade's workload
[[macro]]
name = "gemm_tile"
lef = "build/gemm_tile/views/gemm_tile.lef"
gds = "build/gemm_tile/views/gemm_tile.gds"
lib = { slow = "build/gemm_tile/views/gemm_tile_slow.lib", typical = "build/gemm_tile/views/gemm_tile_typical.lib", fast = "build/gemm_tile/views/gemm_tile_fast.lib" }
report = "build/signoff/gemm_tile_900/report.json"
