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

# Show cells, macros and pins without the grid's wires
# Display settings are passed to save_image, because a session without a window takes no
# other display commands.
set options {{Layers/* false} {Nets/* false} {Instances/* true} {Misc/Regions false}}

# Show the signal and clock routes of a routed design
if {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)} {
    foreach layer {M2 M3 M4 M5 M6} {
        lappend options [list Layers/$layer true]
    }
    lappend options {Nets/Signal true} {Nets/Clock true} {Instances/Physical/* false}
}
set display {}
foreach option $options {
    lappend display -display_option $option
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$display $::env(PICTURE_PNG)
