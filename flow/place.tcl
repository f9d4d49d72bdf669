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
# Place from the units' anchors, and draw again while the index unit lands east of the bank
# interface
# Each cell starts at its unit's anchor (settings), a little apart, in place of the placer's own
# first solution. From that solution the index unit and the bank interface swapped sides in
# every draw of the netlist synthesized at 937 ps, though not of release 1.3's.
proc seed_at_anchors {block anchors spread seed} {
    set dbu [[$block getDb] getDbuPerMicron]
    set seeded 0
    expr {srand($seed)}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        set xy [dict get $anchors default]
        dict for {prefix anchor} $anchors {
            if {[string first $prefix $name] == 0} { set xy $anchor; break }
        }
        lassign $xy x y
        set x [expr {$x + $spread * (rand() - 0.5)}]
        set y [expr {$y + $spread * (rand() - 0.5)}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr seeded
    }
    return $seeded
}
set seed $place_seed
for {set draw 0} {$draw < $place_draws} {incr draw} {
    set seeded [seed_at_anchors $block $place_anchors $place_anchor_spread $seed]
    puts "place: $seeded cells start at their units' anchors"
    global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density \
        -random_seed $seed
    set index_x [unit_mean_x $block $place_west_unit]
    set bank_x [unit_mean_x $block $place_east_unit]
    puts [format "place: seed %d, %s at %.1f um and %s at %.1f um" $seed $place_west_unit $index_x $place_east_unit $bank_x]
    if {$index_x < $bank_x} break
    incr seed
}
if {$index_x >= $bank_x} { error "place: $place_draws draws put $place_west_unit east of $place_east_unit" }
set_placement_padding -global -left 0 -right 0

# Put the registers that drive a far edge's ports beside their pins
# The descriptor pipe's second stage drives the east edge, but its registers follow their gate's
# net and their inputs from the first stage in the west: in every placement at 937 ps they ended
# 180 to 210 um from their pins, where the 430 ps outside delay left their paths 14 to 24 ps.
# Each register whose name starts with a listed prefix goes to the height of the port that it
# drives, through up to six inverters, buffers or gates, inset from the edge, and detailed
# placement finds it a site there; the long wire is then the path from the first stage, which
# has the whole cycle.
proc driven_port {block inst depth} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] { return [list $bterm {}] }
        if {$depth == 0} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[$next isFixed] || [[$next getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$next getMaster] getName]]} continue
            lassign [driven_port $block $next [expr {$depth - 1}]] bterm cells
            if {$bterm ne ""} { return [list $bterm [linsert $cells 0 $next]] }
        }
    }
    return [list "" {}]
}
set moved 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set listed 0
    foreach prefix $edge_register_prefixes {
        if {[string first $prefix $name] == 0} { set listed 1 }
    }
    if {!$listed || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lassign [driven_port $block $inst 6] bterm cells
    if {$bterm eq ""} { error "place: $name drives no port" }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} { error "place: port [$bterm getName] has no pin" }
    set inset [expr {round($edge_register_inset * $dbu)}]
    set x [expr {$pin_x <= [$die xMin] + $inset ? $pin_x + $inset : ($pin_x >= [$die xMax] - $inset ? $pin_x - $inset : $pin_x)}]
    set y [expr {$pin_y <= [$die yMin] + $inset ? $pin_y + $inset : ($pin_y >= [$die yMax] - $inset ? $pin_y - $inset : $pin_y)}]
    # The register and the cells between it and its port, the placer's buffers among them
    foreach cell [linsert $cells 0 $inst] {
        $cell setLocation $x $y
    }
    incr moved
}
puts "place: $moved registers moved beside the ports that they drive"

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $stage_out.odb
write_def $stage_out.def
