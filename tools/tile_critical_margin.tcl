# Synthesis's own budget for the tile's critical cones, as tried in release 1.4's second attempt
# (runs/2026-12-22_tile_area_attempts.rst): the registers of the partial sum, the product exponent
# and the aligned addend get 100 ps of margin beyond the rest of the tile, so that an aim above 1
# builds the rest for area. Passed as paths=tools/tile_critical_margin.tcl to tools/synth.tcl. It
# shapes the netlist only; layout and sign-off read the SDC alone. Not used by the release: it gave
# a larger netlist (58.1% of the core) and no more setup after layout than the same aim without it.
set ends [get_cells -hierarchical {*u_pe.sum_out* *u_pe.product_exp* *u_pe.align_small*}]
puts "tile_critical_margin: [llength $ends] registers"
set_path_margin -setup -to $ends 100
