# Taps

source flow/open.tcl

# Cut the rows around the macros and tap them, with a tap at each row end
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $row_halo_x -halo_width_y $row_halo_y

write_db $stage_out.odb
write_def $stage_out.def
