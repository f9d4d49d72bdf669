# Port ECO on the routed design
#
# Every signal port gets its first cell (an input) or its last driver (an output) at its pin, so
# that the port carries only a short wire and a timing model of the block, which holds the port
# as a pin capacitance, times it as the block does. Ports whose cell stands far from the pin get
# a buffer there, sized to its load; ports whose cell is near but whose wire is long get their
# wire routed again. Hold buffers on port paths that hold at the fast corner does not need are
# taken off. Only the new cells and their neighbours move, and only the nets that changed are
# routed again.

set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

set spef [file rootname $stage_in].spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints $::env(SDC)

# Wire capacitance of a net, in fF, as the timer holds it
proc wire_capacitance {net} {
    with_output_to_variable text { report_net -digits 3 $net }
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "ports: no wire capacitance for $net"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# Centre of a port's pin and the edge it stands on
proc pin_place {bterm} {
    global block
    set box [$bterm getBBox]
    set die [$block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                   south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    return [list $x $y $edge]
}

# Cells on a port's net: the loads of an input, the driver of an output
proc port_cells {bterm} {
    set net [$bterm getNet]
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { lappend cells $iterm }
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { lappend cells $iterm }
    }
    return $cells
}

# Farthest distance from the pin to the centre of a port's cells, in um (Manhattan)
proc farthest_cell {bterm} {
    global dbu
    lassign [pin_place $bterm] x y
    set far 0
    foreach iterm [port_cells $bterm] {
        set box [[$iterm getInst] getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set far [expr {max($far, abs($cx - $x) + abs($cy - $y))}]
    }
    return [expr {$far / double($dbu)}]
}

# The signal ports, clocks and supplies left out
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $port_clock_ports} continue
    if {[$bterm getIoType] ni {INPUT OUTPUT}} continue
    lappend ports $bterm
}

# Measure every port before the ECO
set far_ports {}
set long_ports {}
set before_figures {}
foreach bterm $ports {
    set name [$bterm getName]
    set cells [port_cells $bterm]
    set wire [wire_capacitance [[$bterm getNet] getName]]
    set far [expr {[llength $cells] ? [farthest_cell $bterm] : 0.0}]
    dict set before_figures $name [list $wire $far]
    if {[llength $cells] == 0} continue
    if {$far > $port_cell_distance} {
        lappend far_ports $bterm
    } elseif {$wire > $port_wire_target} {
        lappend long_ports $bterm
    }
}
puts [format "ports: %d signal ports; %d with a cell over %.1f um from the pin, %d more with over %.1f fF of wire" \
          [llength $ports] [llength $far_ports] $port_cell_distance [llength $long_ports] $port_wire_target]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "ports: before, worst setup slack %.1f ps, hold %.1f ps" $setup $hold]

remove_fillers
set before_places {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        dict set before_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
global_route -start_incremental -congestion_report_file $stage_out.congestion.rpt

# Put a buffer at each far port's pin, just inside the edge, and size it to its load
# The buffer drives what the port drove (an input), or drives the port from the old driver (an
# output). Its size is the smallest that gives its load an edge no slower than the target at the
# slow corner, judged on the router's estimate of the new wire.
set inward [expr {round($port_buffer_inset * $dbu)}]
set port_buffers {}
set rerouted_nets {}
foreach bterm $far_ports {
    set name [$bterm getName]
    lassign [pin_place $bterm] x y edge
    switch $edge {
        west  { set x [expr {$x + $inward}] }
        east  { set x [expr {$x - $inward}] }
        south { set y [expr {$y + $inward}] }
        north { set y [expr {$y - $inward}] }
    }
    set net [$bterm getNet]
    set inst [insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $port_buffer_sizes 0] \
                  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                  -buffer_name port_buffer -net_name port_net]
    set inst [$block findInst [get_full_name $inst]]
    lappend port_buffers $inst
    lappend rerouted_nets [$net getName]

    # Let a buffer in the lane strip join its group
    # The strip is closed to cells outside the group, so detailed placement would push a buffer at
    # a south pin out of it, 58 um from its pin for scan_in[0].
    set strip_box [lindex [[$block findRegion lane_strip] getBoundaries] 0]
    if {$x >= [$strip_box xMin] && $x < [$strip_box xMax] && $y >= [$strip_box yMin] && $y < [$strip_box yMax]} {
        [$block findGroup lane_strip] addInst $inst
    }
    foreach size $port_buffer_sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        set slew [get_property [get_pins [$inst getName]/Y] slew_max]
        if {$slew <= $port_buffer_slew} break
    }
    set out_net [[$inst findITerm Y] getNet]
    puts [format "ports: %s %s buffered by %s (%s) at its %s pin, %.1f ps edge into %.1f fF" \
              [string tolower [$bterm getIoType]] $name [$inst getName] [[$inst getMaster] getName] $edge \
              $slew [wire_capacitance [$out_net getName]]]
}

# Route again the ports whose cell is near but whose wire runs far
# Where the pin stands beside a macro, whose obstruction on M1 to M4 leaves no room for a via
# next to its edge, the port's wire can only follow the edge until the macro ends. Such a port
# gets a buffer just past the macro's end, in the channel beside it, so that only that run is
# the port's wire. Other long port wires are only routed again.
proc macro_beside {bterm} {
    global block dbu port_macro_gap
    lassign [pin_place $bterm] x y edge
    set gap [expr {round($port_macro_gap * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$edge in {north south}} {
            set touches [expr {$edge eq "north" ? abs([$box yMax] - $y) <= $gap : abs([$box yMin] - $y) <= $gap}]
            if {!$touches} continue
            if {[$box xMin] - $x >= 0 && [$box xMin] - $x <= $gap} { return [list $inst west] }
            if {$x - [$box xMax] >= 0 && $x - [$box xMax] <= $gap} { return [list $inst east] }
        } else {
            set touches [expr {$edge eq "west" ? abs([$box xMin] - $x) <= $gap : abs([$box xMax] - $x) <= $gap}]
            if {!$touches} continue
            if {[$box yMin] - $y >= 0 && [$box yMin] - $y <= $gap} { return [list $inst south] }
            if {$y - [$box yMax] >= 0 && $y - [$box yMax] <= $gap} { return [list $inst north] }
        }
    }
    return {}
}
set inset [expr {round($port_buffer_inset * $dbu)}]
# Keep the tracks beside the wire of a port that runs along a macro free of other nets
# Its whole length lies between the pin and the macro's far edge, on the pin's layer, with the
# macro on one side. A spacing rule on the net was tapered by the router to the layer's own
# spacing, and nets on the next track took 0.85 fF more than in release 1.2, so a routing
# obstruction covers the next tracks on the other side for that length, and the nets that run
# there are routed again.
proc wire_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous ""
            continue
        }
        if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
        set point [lrange [$decoder getPoint] 0 1]
        set layer [[$decoder getLayer] getName]
        if {$previous ne "" && [lindex $previous 0] eq $layer} {
            lassign [lindex $previous 1] x0 y0
            lassign $point x1 y1
            lappend segments [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
        set previous [list $layer $point]
    }
    return $segments
}
proc guard_port_wire {bterm macro side} {
    global block dbu port_guard_tracks
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [$pin getTechLayer]
    set pitch [$layer getPitch]
    set half [expr {[$layer getWidth] / 2}]
    lassign [pin_place $bterm] x y edge
    set box [$macro getBBox]
    set die [$block getDieArea]
    # The tracks lie on the side away from the macro, across the wire's run
    set sign [expr {$side in {west south} ? 1 : -1}]
    if {$edge in {north south}} {
        set near [expr {$x - $sign * $pitch}]
        set far [expr {$x - $sign * $port_guard_tracks * $pitch}]
        set low_x [expr {min($near, $far) - $half}]
        set high_x [expr {max($near, $far) + $half}]
        set low_y [expr {$edge eq "north" ? [$box yMin] : [$die yMin]}]
        set high_y [expr {$edge eq "north" ? [$die yMax] : [$box yMax]}]
    } else {
        set near [expr {$y - $sign * $pitch}]
        set far [expr {$y - $sign * $port_guard_tracks * $pitch}]
        set low_y [expr {min($near, $far) - $half}]
        set high_y [expr {max($near, $far) + $half}]
        set low_x [expr {$edge eq "east" ? [$box xMin] : [$die xMin]}]
        set high_x [expr {$edge eq "east" ? [$die xMax] : [$box xMax]}]
    }
    # The obstruction keeps the layer's spacing to every other pin
    set spacing [$layer getSpacing]
    foreach other [$block getBTerms] {
        if {$other eq $bterm} continue
        foreach bpin [$other getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[$shape getTechLayer] ne $layer} continue
                if {[$shape xMax] + $spacing <= $low_x || [$shape xMin] - $spacing >= $high_x
                    || [$shape yMax] + $spacing <= $low_y || [$shape yMin] - $spacing >= $high_y} continue
                error "ports: the tracks kept free beside [$bterm getName] come within spacing of the pin of [$other getName]"
            }
        }
    }
    odb::dbObstruction_create $block $layer $low_x $low_y $high_x $high_y
    # Route again every other net with a wire on that layer across the obstruction
    set taken {}
    foreach net [$block getNets] {
        if {$net eq [$bterm getNet] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bbox [$wire getBBox]
        if {[$bbox xMax] < $low_x - $half || [$bbox xMin] > $high_x + $half
            || [$bbox yMax] < $low_y - $half || [$bbox yMin] > $high_y + $half} continue
        foreach segment [wire_segments $net] {
            lassign $segment name x0 y0 x1 y1
            if {$name ne [$layer getName]} continue
            if {$x1 + $half <= $low_x || $x0 - $half >= $high_x || $y1 + $half <= $low_y || $y0 - $half >= $high_y} continue
            lappend taken [$net getName]
            break
        }
    }
    puts [format "ports: %s keeps %d tracks of %s free beside it from (%.3f, %.3f) to (%.3f, %.3f); %d nets routed again" \
              [$bterm getName] $port_guard_tracks [$layer getName] [expr {$low_x / double($dbu)}] [expr {$low_y / double($dbu)}] \
              [expr {$high_x / double($dbu)}] [expr {$high_y / double($dbu)}] [llength $taken]]
    return $taken
}
foreach bterm $long_ports {
    set net [$bterm getNet]
    set name [$bterm getName]
    lappend rerouted_nets [$net getName]
    set beside [macro_beside $bterm]
    if {$beside eq ""} {
        puts [format "ports: %s routed again, %.1f fF of wire with its cell %.1f um from the pin" \
                  $name [lindex [dict get $before_figures $name] 0] [farthest_cell $bterm]]
        continue
    }
    lassign $beside macro side
    lassign [pin_place $bterm] x y edge
    set box [$macro getBBox]
    switch $edge {
        north { set y [expr {[$box yMin] - $inset}] }
        south { set y [expr {[$box yMax] + $inset}] }
        west  { set x [expr {[$box xMax] + $inset}] }
        east  { set x [expr {[$box xMin] - $inset}] }
    }
    switch $side {
        west  { set x [expr {$x - $inset}] }
        east  { set x [expr {$x + $inset}] }
        south { set y [expr {$y - $inset}] }
        north { set y [expr {$y + $inset}] }
    }
    # An input whose only load is a buffer has that buffer moved to the macro's end, where it
    # drives the port's logic directly: a new buffer there would drive its wire back up to the
    # old one at the pin, which cost s_axis_tvalid's paths about 80 ps at 937 ps.
    set moved ""
    set loads [port_cells $bterm]
    if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
        set first [[lindex $loads 0] getInst]
        if {[string match BUF* [[$first getMaster] getName]] && [$first getPlacementStatus] eq "PLACED"} {
            set moved $first
        }
    }
    if {$moved ne ""} {
        set inst $moved
        set half [expr {[[$inst getMaster] getWidth] / 2}]
        $inst setLocation [expr {round($x) - $half}] [expr {round($y)}]
        set how "moved there"
    } else {
        set inst [insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $port_buffer_sizes 0] \
                      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                      -buffer_name port_buffer -net_name port_net]
        set inst [$block findInst [get_full_name $inst]]
        set how "buffered there by"
    }
    lappend port_buffers $inst
    lappend rerouted_nets [[[$inst findITerm Y] getNet] getName]
    lappend rerouted_nets {*}[guard_port_wire $bterm $macro $side]
    # A moved buffer keeps the size and threshold that timing repair gave it, if its edge is fast
    # enough; a new one gets the smallest size that makes its edge.
    set slew [get_property [get_pins [$inst getName]/Y] slew_max]
    if {$moved eq "" || $slew > $port_buffer_slew} {
        foreach size $port_buffer_sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            set slew [get_property [get_pins [$inst getName]/Y] slew_max]
            if {$slew <= $port_buffer_slew} break
        }
    }
    puts [format "ports: %s runs beside %s to its end, %s %s (%s), %.1f ps edge" \
              $name [$macro getName] $how [$inst getName] [[$inst getMaster] getName] $slew]
}

# Repair slew and load where the change left them over their limits, the port buffers kept
# Setup is not repaired here: the new wires are only estimated until they are routed, and the
# estimate put the s_axis_tvalid paths 80 ps short where the extracted route met them. The
# next stage, an ECO round on the extracted wires, repairs what then misses.
foreach inst $port_buffers { set_dont_touch [$inst getName] }
repair_design -slew_margin 15 -cap_margin 15

# Take off the hold buffers on port paths that hold at the fast corner does not need
# The tree stage adds them on its placement estimate of the clock arrivals. On the routed tree a
# buffer goes when the hold slack through it at each corner, less its delay there, still leaves
# the margin,
# one at a time with timing updated between. The flow's constraints leave scan_en free, so the
# slack covers the functional and the shift paths alike. With both corners loaded, the port
# budgets count from a register chosen for both, while sign-off, one corner a session, counts
# from the fast corner's mean arrival; the difference is added to the margin, and so is a guard
# for the change in the joined net's wire, which the router only estimates until it is routed.
proc fast_arrival {pin clock} {
    with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "ports: no rising arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
set reference_offset 0.0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    set offset [expr {[fast_arrival $reference $name] - [mean_clock_arrival $name fast]}]
    puts [format "ports: %s budgets count from %s, %.1f ps from the fast corner's mean arrival" \
              $name [get_full_name $reference] $offset]
    set reference_offset [expr {max($reference_offset, abs($offset))}]
}
set candidates {}
foreach bterm $ports {
    set port [get_ports [$bterm getName]]
    set at [expr {[$bterm getIoType] eq "INPUT" ? "-from" : "-to"}]
    foreach corner $corners {
    foreach path [find_timing_paths $at $port -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set cell [get_cells -quiet -of_objects $pin]
            if {[get_property $pin direction] eq "output" && $cell ne "" && [string match hold* [get_full_name $cell]]
                && $previous ne ""} {
                set delay [expr {$arrival - $previous}]
                set name [get_full_name $cell]
                if {![dict exists $candidates $name $corner] || [dict get $candidates $name $corner] < $delay} {
                    dict set candidates $name $corner $delay
                }
            }
            set previous $arrival
        }
    }
    }
}
puts [format "ports: %d hold buffers on port paths; margin %.1f ps, %.1f ps added for the budgets' reference" \
          [dict size $candidates] $eco_hold_margin $reference_offset]
# Each round takes the buffer with the most slack left at the fast corner, and removes it only if
# the slack through it at each corner, less its delay there, leaves the margin.
proc hold_left {name corner delays} {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} { return inf }
    set delay [expr {[dict exists $delays $corner] ? [dict get $delays $corner] : [tcl::mathfunc::max 0 {*}[dict values $delays]]}]
    return [expr {[get_property [lindex $paths 0] slack] - $delay}]
}
set needed [expr {$eco_hold_margin + $reference_offset + $port_hold_guard}]
set port_hold_removed {}
set kept 0
for {set round 0} {$round < $port_hold_rounds} {incr round} {
    set best ""
    set best_left $needed
    dict for {name delays} $candidates {
        if {[$block findInst $name] eq "NULL"} continue
        set fast_delay [expr {[dict exists $delays fast] ? [dict get $delays fast] : 0}]
        set left [expr {[get_property [get_pins $name/Y] slack_min] - $fast_delay}]
        if {$left > $best_left} {
            set best $name
            set best_left $left
        }
    }
    if {$best eq ""} break
    set delays [dict get $candidates $best]
    dict unset candidates $best
    set lefts [lmap corner $corners { hold_left $best $corner $delays }]
    if {[tcl::mathfunc::min {*}$lefts] <= $needed} {
        incr kept
        continue
    }
    puts [format "ports: %s removed, hold slack left without it %s ps (%s)" $best \
              [join [lmap left $lefts { format %.1f $left }] /] [join $corners /]]
    remove_buffers $best
    lappend port_hold_removed $best
}
puts "ports: $kept hold buffers kept for the slow corner's hold"
puts "ports: [llength $port_hold_removed] hold buffers removed from port paths"
set hold [sta::worst_slack -min]
puts [format "ports: worst hold slack %.1f ps after the removal" $hold]
if {$hold < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only }


# Place the new cells, moving only them and the neighbours that must give way
# Cells within the window of a port buffer may move; all others are locked.
set window [expr {round($port_neighbour_window * $dbu)}]
set free {}
foreach inst $port_buffers {
    lassign [$inst getLocation] bx by
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] getType] ne "CORE"} continue
        lassign [$other getLocation] ox oy
        if {abs($ox - $bx) <= $window && abs($oy - $by) <= $window} { dict set free [$other getName] 1 }
    }
}
set locked {}
dict for {name record} $before_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $free $name]} continue
    if {[[$inst getMaster] getName] ne [lindex $record 0]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $port_buffers {
    $inst setPlacementStatus FIRM
}

# Count the cells that moved and route again every net on a moved or changed cell
set moved 0
set changed_cells 0
dict for {name record} $before_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { incr changed_cells; continue }
    lassign $record master x y
    if {[[$inst getMaster] getName] ne $master} { incr changed_cells }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend rerouted_nets [$net getName] }
        }
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before_places [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} { incr added }
}
set destroyed 0
foreach name [lsort -unique $rerouted_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ports: $added cells added, $changed_cells removed or resized, $moved moved; wires of $destroyed nets taken up"
foreach inst $port_buffers {
    lassign [$inst getLocation] x y
    puts [format "ports: %s at (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

global_route -end_incremental
detailed_route -output_drc $stage_out.drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [route_violations $stage_out.drc.rpt]
for {set call 1} {$call <= $route_continuations && $violations > 0} {incr call} {
    puts "ports: $violations violations left, routing on"
    detailed_route -output_drc $stage_out.drc.rpt -droute_end_iter $route_iterations -verbose 1
    set left [route_violations $stage_out.drc.rpt]
    if {$left >= $violations} {
        set violations $left
        break
    }
    set violations $left
}
filler_placement $fill_cells
global_connect
require_legal_placement
require_supplies $block

write_db $stage_out.odb
write_def $stage_out.def
require_clean_route $stage_out.drc.rpt

# Extract the result and report it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_out.spef
foreach corner $corners {
    read_spef -corner $corner $stage_out.spef
}
read_constraints $::env(SDC)
foreach bterm $ports {
    set name [$bterm getName]
    lassign [dict get $before_figures $name] wire far
    set now_wire [wire_capacitance [[$bterm getNet] getName]]
    set now_far [expr {[llength [port_cells $bterm]] ? [farthest_cell $bterm] : 0.0}]
    if {$wire > $port_wire_target || $far > $port_cell_distance || $now_wire > $port_wire_target} {
        puts [format "ports: %s wire %.2f -> %.2f fF, cell %.1f -> %.1f um" $name $wire $now_wire $far $now_far]
    }
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $stage_out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_out.hold.rpt
