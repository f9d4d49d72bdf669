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
# Place, and draw again while the index unit lands east of the bank interface
# The index unit belongs beside its SRAM and the staging SRAMs in the west, and the bank
# interface beside the banks' east channel and the egress. Both arrangements are near minima
# of the placer, and a draw that swaps them routes about 2,000 wires across the bank wall,
# whose channels then overflow.
proc unit_mean_x {block prefix} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
        set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
        incr count
    }
    if {$count == 0} { error "place: no cell of $prefix" }
    expr {$sum / $count / [[$block getDb] getDbuPerMicron]}
}
set seed $place_seed
for {set draw 0} {$draw < $place_draws} {incr draw} {
    global_placement -timing_driven -routability_driven -density $place_density -random_seed $seed
    set index_x [unit_mean_x $block $place_west_unit]
    set bank_x [unit_mean_x $block $place_east_unit]
    puts [format "place: seed %d, %s at %.1f um and %s at %.1f um" $seed $place_west_unit $index_x $place_east_unit $bank_x]
    if {$index_x < $bank_x} break
    incr seed
}
if {$index_x >= $bank_x} { error "place: $place_draws draws put $place_west_unit east of $place_east_unit" }
set_placement_padding -global -left 0 -right 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $stage_out.odb
write_def $stage_out.def
