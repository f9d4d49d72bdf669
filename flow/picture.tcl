# Picture of a stage

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and blockages without the grid's wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true

# Show the signal and clock routes of a routed design
if {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)} {
    foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
}
save_image -resolution 0.1 $::env(PICTURE_PNG)
