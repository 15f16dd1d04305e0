# Layout picture of one stage's DEF

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and signal wires, with the supply grid hidden
proc draw_picture {} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width 1600 $::env(PICTURE_PNG)
}
gui::show draw_picture false
