# gemm_engine after release 1.6's metal-only ECO, 800 MHz grade (core_clk at 1.25 ns)
include = ["signoff/gemm_engine_eco.limits.toml", "signoff/gemm_engine.shared.toml", "signoff/gemm_engine_eco.shared.toml", "signoff/gemm_engine.bumps.toml"]
design = "designs/gemm_engine_eco.json"
patience = 4

# Modes, as the engine's: one constraint file for both modes and both grades, CORE_PERIOD_FUNC
# being the grade's functional core_clk period in ps (constraints/signoff_sdc.tcl)
[[mode]]
name = "func"
sdc = ["constraints/gemm_engine.sdc"]
vars = { CORE_PERIOD_FUNC = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/gemm_engine.sdc"]
vars = { CORE_PERIOD_FUNC = "1250" }

# The hardened tile of release 1.5, unchanged by the ECO, with the tile's sign-off run of this
# grade: its verdict for the levels check and its power at this grade's workload
[[macro]]
name = "gemm_tile"
lef = "build/gemm_tile/views/gemm_tile.lef"
gds = "build/gemm_tile/views/gemm_tile.gds"
lib = { slow = "build/gemm_tile/views/gemm_tile_slow.lib", typical = "build/gemm_tile/views/gemm_tile_typical.lib", fast = "build/gemm_tile/views/gemm_tile_fast.lib" }
report = "build/signoff/gemm_tile/report.json"
