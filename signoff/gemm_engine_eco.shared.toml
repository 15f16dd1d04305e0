# gemm_engine, release 1.6: the metal-only ECO on release 1.5's routed engine, which both grades
# sign off. The rest of the configuration is the engine's (gemm_engine.shared.toml), since the ECO
# changes no port, macro, crossing, scan port or bump.

# The patched RTL resynthesized with the engine's settings, and the changed layout, a flow variant
# beside release 1.5's
[files]
synth = "build/eco/synth/gemm_engine.v"
def = "build/gemm_engine/results/asap7/gemm_engine/eco/6_final.def"
gds = "build/gemm_engine/results/asap7/gemm_engine/eco/6_final.gds"

# Release 1.5's routed engine, which the ECO changes in metal and vias only: the patch is wired
# onto spare cells that release 1.5 placed, so no cell is added, moved, resized or removed, the
# clock tree keeps its cells, places and sinks (the spare flop used was a sink already), and the
# layers above the ECO's routing keep every wire, via and fill shape.
[frozen]
start = "build/gemm_engine/results/asap7/gemm_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M7", "V7", "M8", "V8", "M9"]

# Targets of a metal-only change: no cell added, removed, resized or moved, and no net routed again
# but the 18 that the patch opens (eco/release_1.6/start_refused.tcl lists them in the variant's
# opened_nets.txt)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 18
