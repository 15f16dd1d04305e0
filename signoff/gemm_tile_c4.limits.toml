# Erythrite-GEMM PE tile with four PE columns, the tile of the 128-MAC derivative engine:
# limits from the specification, as the five-column tile's at 800 MHz.

kind = "block"
kit = "asap7"

# Twice the estimated 11,600 cells of a four-column tile, four fifths of the five-column tile's
# 14,329 at synthesis.
cells = 23200

# The tile's share of the 3% static drop; the engine grid has the rest.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]
