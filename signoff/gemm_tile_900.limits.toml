# Erythrite-GEMM PE tile, 900 MHz grade: the specification's limits with core_clk at 1.111 ns in
# functional mode. The grade shares the 800 MHz grade's layout, so every other limit is the same.

kind = "block"
kit = "asap7"

# Twice the 14,453 cells of the tile's first synthesis with five PE columns.
cells = 30000

# The tile's share of the 3% static drop; the engine grid has the rest.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Outline at 58% utilization: 59.454 x 59.670 um
[[goal]]
figure = "die_area_um2"
max = 3548.0
