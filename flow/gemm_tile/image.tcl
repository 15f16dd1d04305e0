# Picture of the finished tile, drawn by OpenROAD from the DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

save_image -resolution 0.05 $::env(IMAGE)
