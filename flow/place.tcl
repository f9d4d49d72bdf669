# Global placement

source flow/open.tcl

# Find the bank wall
set wall_west [[$block getDieArea] xMax]
set wall_east 0
set wall_south [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        set wall_west [expr {min($wall_west, [$box xMin])}]
        set wall_east [expr {max($wall_east, [$box xMax])}]
        set wall_south [expr {min($wall_south, [$box yMin])}]
    }
}

# Read the name prefixes of the strip's units
set strip_prefixes {}
set table [open $::env(UNITS)]
foreach line [split [read $table] "\n"] {
    lassign [split $line "\t"] prefix plan unit
    if {$unit in $strip_units} { lappend strip_prefixes $prefix }
}
close $table

# Hold the lanes and the pivot in the strip under the wall
# A region that holds cells is closed to all others, so the strip leaves the south-west
# corner to the CSRs and the west region's units.
set die [$block getDieArea]
lassign $strip_margins west_margin east_margin
set region [odb::dbRegion_create $block lane_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {max([$die xMin], $wall_west - round($west_margin * $dbu))}] [$die yMin] \
    [expr {min([$die xMax], $wall_east + round($east_margin * $dbu))}] $wall_south
set group [odb::dbGroup_create $region lane_strip]
set members 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $strip_prefixes {
        if {[string first $prefix $name] == 0} {
            $group addInst $inst
            incr members
            break
        }
    }
}
puts "place: $members cells of the [join $strip_units { and }] held in the strip"

# Keep the middle of each bank channel free of cells
# Only the strips along the banks' pin edges take cells, for the wrappers' registers, so that
# the channel is left to the wires that climb from the strip to the pins.
if {$channel_open > 0} {
    set banks [lsort -integer -index 0 [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }]]
    foreach {west east} {0 1 2 3} {
        set low [expr {[lindex $banks $west 1] + round($channel_open * $dbu)}]
        set high [expr {[lindex $banks $east 0] - round($channel_open * $dbu)}]
        if {$high > $low} {
            set blockage [odb::dbBlockage_create $block $low [lindex $banks $west 2] $high [lindex $banks $west 3]]
            puts [format "place: channel kept free from %.2f to %.2f um" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
        }
    }
}

# Pad the cells in global placement alone, to spread their pins for the router
if {$place_padding > 0} {
    set_placement_padding -global -left $place_padding -right $place_padding
}
global_placement -timing_driven -routability_driven -density $place_density
set_placement_padding -global -left 0 -right 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $stage_out.odb
write_def $stage_out.def
