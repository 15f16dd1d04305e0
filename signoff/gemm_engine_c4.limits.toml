# Erythrite-GEMM 128-MAC derivative engine (four PE columns a tile): limits from the
# specification, as the released engine's at 800 MHz.

kind = "block"
kit = "asap7"

# Twice the planned 17,000 cells of the engine's own logic; the tiles are macros here.
cells = 34000

# The engine grid's share of the 3% static drop; each tile has the rest.
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 1.5 }

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Port budgets in functional mode
[[timing.port]]
name = ["west_act_*", "east_act_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["south_psum_*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["asg_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.815]
output_ns = [0.0, 0.815]

# fabric_rst_n is released synchronously, like an AHB reset
[[timing.port]]
name = ["ahb_*", "fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained throughput, in percent of peak, over both walk orders
[[goal]]
figure = "bench_min_mac_utilization_pct"
min = 90.0
