# Power grid: M1 rails, M5 and M6 straps; the M6 straps are the tile's power pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# One cut a via from the rails up, because pdngen's row of three V1 cuts breaks V1.S.3 against the
# cells' own V1. The straps stand at half the stock pitch to keep the drop under 0.5% all the same.
# -cut_pitch is for parallel straps and V6 up, which this grid has none of.
add_pdn_connect -grid tile -layers {M1 M5} -max_rows 1 -max_columns 1
add_pdn_connect -grid tile -layers {M5 M6}
