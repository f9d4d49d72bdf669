# Open a stage

source flow/settings.tcl
source flow/checks.tcl
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read the libraries of each corner, the slow one alone unless the stage names more
# The SRAM macros have a typical view only, which serves every corner.
if {![info exists corners]} { set corners {slow} }
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                         OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                         SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty {*}$scope $lib_dir/asap7sc7p5t_$lib
        }
    }
    foreach macro $macro_cells {
        read_liberty {*}$scope $lib_dir/$macro.lib
    }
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
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_dont_use $barred_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_out $::env(STAGE_OUT)
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
