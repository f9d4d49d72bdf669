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

# Place the other pins where the released abstract has them
# The pins were placed once by the pin placer in their edge regions, ingress west and egress east
# of the bank wall on the north edge, configuration, clocks, resets and scan on the south edge,
# clear of the M5 straps. The placer follows the netlist, so they are frozen in a table written
# from the abstract of release 1.2 (scripts/freeze_pins.py), and each pin is placed from it.
set table [open flow/pins_frozen.tsv]
set placed 0
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name layer xlo ylo xhi yhi
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: no port $name in the netlist" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $xlo $ylo $xhi $yhi] {
        expr {round($value * $dbu)}
    }]
    $bpin setPlacementStatus PLACED
    incr placed
}
close $table
set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced] > 0} { error "pins: [llength $unplaced] ports not in the table, such as [lindex $unplaced 0]" }
puts "pins: $placed pins placed from the frozen table"

write_db $stage_out.odb
write_def $stage_out.def
