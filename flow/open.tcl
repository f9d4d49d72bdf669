# Open a stage

source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read the slow corner
foreach vt {RVT LVT SLVT} {
    foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                     SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}

# Read the design
set stage_in $::env(STAGE_IN)
if {[file extension $stage_in] eq ".v"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_cells {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $stage_in
    link_design ldl
} else {
    read_db $stage_in
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $barred_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_out $::env(STAGE_OUT)
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
