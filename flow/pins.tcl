# Pins

source flow/open.tcl

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set tech [ord::get_db_tech]

# Place the descriptor bus on both side edges at the same heights
# Bits alternate between the two layers. M4 bits are spread over the band and snapped to M4
# tracks; M6 bits are spread over the M6 tracks that the narrow straps leave free. So
# desc_out_* leaves at exactly the height where desc_in_* enters.
set descriptor_in {}
foreach pattern {desc_in_data[*] desc_in_sideband[*] desc_in_valid} {
    lappend descriptor_in {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}
set band_low [expr {$die_height / 2 - $descriptor_band / 2}]
set band_high [expr {$die_height / 2 + $descriptor_band / 2}]
set step [expr {$descriptor_band / [llength $descriptor_in]}]

# Collect the free M6 tracks of the band
source flow/grid.tcl
set straps [band_strap_centres $die_height]
set keep_out [expr {$m6_band_width / 2 + $strap_clearance}]
lassign [[$block findTrackGrid [$tech findLayer M6]] getGridPatternY 0] origin lines pitch
set free_tracks {}
for {set line 0} {$line < $lines} {incr line} {
    set y [expr {($origin + $line * $pitch) / double($dbu)}]
    if {$y < $band_low || $y > $band_high} continue
    set clear 1
    foreach centre $straps {
        if {abs($y - $centre) < $keep_out} { set clear 0 }
    }
    if {$clear} { lappend free_tracks $y }
}
set m6_bits [expr {[llength $descriptor_in] / 2}]
puts [format "pins: %d of the band's M6 tracks free for %d bits" [llength $free_tracks] $m6_bits]

set bit 0
foreach in_name $descriptor_in {
    set out_name [string map {desc_in desc_out} $in_name]
    set layer_name [lindex $descriptor_layers [expr {$bit % [llength $descriptor_layers]}]]
    if {$layer_name eq "M6"} {
        set index [expr {int(([llength $free_tracks]) * ($bit / 2 + 0.5) / $m6_bits)}]
        set y [lindex $free_tracks $index]
    } else {
        lassign [[$block findTrackGrid [$tech findLayer $layer_name]] getGridPatternY 0] origin lines pitch
        set wanted [expr {($band_low + ($bit + 0.5) * $step) * $dbu}]
        set y [expr {($origin + $pitch * round(($wanted - $origin) / $pitch)) / double($dbu)}]
    }
    place_pin -pin_name $in_name -layer $layer_name -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $out_name -layer $layer_name -location [list $die_width $y] -force_to_die_boundary
    incr bit
}

# Find the wall from the banks
set wall_west $die_width
set wall_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set wall_west [expr {min($wall_west, [$box xMin] / double($dbu))}]
        set wall_east [expr {max($wall_east, [$box xMax] / double($dbu))}]
    }
}

# Put both streams on the north edge, ingress west of the wall and egress east of it
set ingress [get_ports {s_axis_*}]
set egress [get_ports {m_axis_*}]
set_io_pin_constraint -pin_names $ingress -region [format "top:%.3f-%.3f" 0 $wall_west]
set_io_pin_constraint -pin_names $egress -region [format "top:%.3f-%.3f" $wall_east $die_width]

# Put configuration, clocks, resets and scan on the south edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {s_axil_* irq}] \
    -region [format "bottom:%.3f-%.3f" 0 [expr {$south_cfg_end * $die_width}]]
set_io_pin_constraint -pin_names [get_ports {clk_core clk_cfg rst_core_n rst_cfg_n}] \
    -region [format "bottom:%.3f-%.3f" [expr {$middle - $south_clock_half}] [expr {$middle + $south_clock_half}]]
lassign $south_scan scan_start scan_end
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
    -region [format "bottom:%.3f-%.3f" [expr {$scan_start * $die_width}] [expr {$scan_end * $die_width}]]
# Keep the north and south pins off the M5 straps
# Each strap lands on the edge rows with a via stack through M3, which a pin there would short.
lassign $m5_strap width pitch offset
set excluded {}
for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch / 2}]} {
    set low [expr {max(0.0, $x - $width / 2 - $strap_clearance)}]
    set high [expr {min($die_width, $x + $width / 2 + $strap_clearance)}]
    foreach edge {top bottom} {
        lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $low $high]
    }
}
place_pins -hor_layers $edge_hor_layer -ver_layers $edge_ver_layer -exclude left:* -exclude right:* \
    {*}$excluded -min_distance $pin_spacing -min_distance_in_tracks

write_db $stage_out.odb
write_def $stage_out.def
