source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and the upper routing layers; the supply grid and the lower layers
# would hide the placement at this size
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach layer {Metal1 Metal2 Metal3 Via1 Via2 Via3 Via4 Cont} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Shape Types/Pins" visible true
    save_image -width 760 $::env(PICTURE_FILE)
}
gui::show $view false
