# Engine power grid: rails and M5/M6 straps in the strips and channels, an M8/M9 mesh over all

source [file join $::env(ENGINE_FLOW) plan.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The block's supply pins are the M9 straps, where the chip's bumps land.
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh
# M8 has one strap of each net in every gap between the M6 pairs, so every channel gets both.
# pdngen leaves out an M6 to M9 stack that comes closer than about 0.6 um to an M8 strap, or
# 1 um to one that is 1 um wide or more. These straps are therefore under 1 um wide and
# 0.78 um clear of the M6 straps.
add_pdn_stripe -grid engine -layer M8 -nets VDD -width 0.96 -pitch 5.4 -offset 2.31 \
    -extend_to_boundary
add_pdn_stripe -grid engine -layer M8 -nets VSS -width 0.96 -pitch 5.4 -offset 4.51 \
    -extend_to_boundary

# M9 has 1.6 um straps in VDD/VSS pairs every 10.8 um, so that each 16 um bump pad covers at
# least one strap of its own net. Both layers run to the die edge to join the neighbouring
# engines.
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0 \
    -extend_to_boundary

# Vias
# Stacks from M6 to M9 pass M7 and M8 only as landing pads, which leaves M7 to the signals.
# The cut pitches keep the cuts as far apart as the kit's deck wants, where pdngen would pack
# them tighter: 0.34 um along the 0.288 um V6 bars (45 nm between them) and 0.114 um for V8.
# Two columns of cuts keep a stack's M7 pad 0.628 um wide. The deck allows no M7 shape wider
# than 0.64 um across the layer (M7.W.2), and pdngen would fill the whole 1.6 um crossing.
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
add_pdn_connect -grid engine -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Tiles
# A tile's supply pins are its M6 straps, reached by the same stacks from the M9 straps.
define_pdn_grid -name tile -macro -cells $::engine_tile_master -voltage_domains CORE \
    -halo [lrepeat 4 $::engine_macro_halo]
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2

# SRAMs
# Their pins are M4 bars across the macro, crossed by the M5 straps that pass over it.
define_pdn_grid -name sram -macro -cells $::engine_sram_master -voltage_domains CORE \
    -halo [lrepeat 4 $::engine_macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
