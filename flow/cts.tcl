# Clock tree

set corners {slow fast}
source flow/open.tcl

# Price clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Let the cells that this stage adds inside the lane strip join it
# The strip is closed to cells outside its group, so detailed placement pushed every gate copy
# and tree buffer that belongs there out of it: a buffer behind a lane accumulator's gate stood
# 78 um from its 16 flops, past the bank wall, and gave them a 64 ps edge at TT.
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
set strip [$block findGroup lane_strip]
set strip_box [lindex [[$block findRegion lane_strip] getBoundaries] 0]
proc join_strip {} {
    global block existing strip strip_box
    set joined 0
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]] || [$inst getGroup] ne "NULL"} continue
        lassign [$inst getLocation] x y
        if {$x >= [$strip_box xMin] && $x < [$strip_box xMax] && $y >= [$strip_box yMin] && $y < [$strip_box yMax]} {
            $strip addInst $inst
            incr joined
        }
    }
    return $joined
}

# Take the SRAM clock gates off the net
# Each SRAM is clocked through a gate of its own. The tree builder would balance the gate with
# the registers and clock the macro late, so the gates are hung on the register tree ahead of the
# registers once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    lappend srams [list $inst $gate]
    [$gate findITerm CLK] disconnect
}

# Split each clock gate whose flops spread wider than a leaf cluster
# Synthesis gates an enable group wherever its flops end up, so one gate's flops can lie 200 um
# apart. The tree behind such a gate clocks it about 200 ps ahead of its flops, which the enable
# loses, and its wires crowd the channels. Each part of the group within one cluster's span gets
# a copy of the gate beside it, on the same enable, test pin and clock.
proc split_group {points limit} {
    if {[llength $points] < 2} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit} { return [list $points] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lrange $sorted 0 $half-1] $limit] [split_group [lrange $sorted $half end] $limit]
}
# Name the side of each macro on which a point lies, where it lies beside the macro
# Two flops on either side of a macro are never one part, since the wire between them would
# be led around it: one copy led 178 um of wire round bank 3 to clock a flop 20 um away.
set macro_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc macro_side {x y boxes} {
    set side {}
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        lappend side [expr {$y < $y_low || $y > $y_high ? "-" : $x < $x_low ? "w" : "e"}]
    }
    join $side ,
}
set span_limit [expr {round($clock_gate_span * $dbu)}]
set copies 0
set split 0
set kept_beside 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set points {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} { set points {}; break }
        lassign [$iterm getAvgXY] - x y
        lappend points [list $iterm $x $y]
    }
    set sides {}
    foreach point $points {
        dict lappend sides [macro_side [lindex $point 1] [lindex $point 2] $macro_boxes] $point
    }
    set parts {}
    dict for {side members} $sides {
        lappend parts {*}[split_group $members $span_limit]
    }
    if {[llength $points] == 0} continue

    # Move a gate that keeps all its flops beside them
    if {[llength $parts] < 2} {
        set xs [lmap point $points { lindex $point 1 }]
        set ys [lmap point $points { lindex $point 2 }]
        $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        incr kept_beside
        continue
    }
    incr split
    set index 0
    foreach part $parts {
        set xs [lmap point $part { lindex $point 1 }]
        set ys [lmap point $part { lindex $point 2 }]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split$index]
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block [$gate getName]_split${index}_clock]
            [$copy findITerm GCLK] connect $net
            foreach point $part {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }
        incr index
    }
}
global_connect
set joined [join_strip]
detailed_placement
require_legal_placement
puts "cts: $split clock gates split, $copies copies beside their flops, $kept_beside gates moved beside theirs"
puts "cts: $joined gate copies join the lane strip"

# Open the lane strip while the trees are built
# The strip is closed to cells outside its group, so the tree builder legalized every buffer that
# its clusters put in the strip just outside it, on the strip's north and east edges, and the
# branches to the lanes and the pivot ran back and forth across that edge: the pivot's latest
# register came 128 ps after the mean at SS through two such detours. The strip's region and
# group are taken off for the build and put back after it with their members, and the new
# buffers that stand in the strip join it.
set strip_members [$strip getInsts]
set strip_type [[$block findRegion lane_strip] getRegionType]
set strip_edges [list [$strip_box xMin] [$strip_box yMin] [$strip_box xMax] [$strip_box yMax]]
odb::dbGroup_destroy $strip
odb::dbRegion_destroy [$block findRegion lane_strip]

# Build both trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -max_sink_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set ::clock_tree_built 1

# Close the strip again
set region [odb::dbRegion_create $block lane_strip]
$region setRegionType $strip_type
odb::dbBox_create $region {*}$strip_edges
set strip [odb::dbGroup_create $region lane_strip]
foreach inst $strip_members { $strip addInst $inst }
set strip_box [lindex [$region getBoundaries] 0]
puts "cts: [llength $strip_members] cells back in the lane strip, [join_strip] tree buffers join it"

# Enter each clock port through a buffer of one size at its pin
# The outside driver's delay follows the load on the pin, and the two trees' roots loaded the
# pins very differently: the clk_core pin carried 10.7 fF of wire to a root buffer 78 um away and
# the clk_cfg pin 0.6 fF, so a BUFx2 outside put clk_core 57 ps behind clk_cfg at SS. With a
# buffer of one size beside each pin, both pins carry the same small load, and clocks delivered
# in phase at the pins stay in phase.
set clock_port_cells {}
foreach port {clk_core clk_cfg} {
    set bterm [$block findBTerm $port]
    insert_buffer -buffer_cell $clock_port_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_name ${port}_port
    set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
    if {[llength $loads] != 1} { error "cts: $port drives [llength $loads] cells after its port buffer went in" }
    set cell [lindex $loads 0]
    set pin_box [$bterm getBBox]
    set master [$cell getMaster]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {[$pin_box yMax] + round($clock_port_inset * $dbu)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend clock_port_cells $cell
}
puts "cts: [join_strip] clock port buffers join the lane strip"
detailed_placement
require_legal_placement
foreach cell $clock_port_cells {
    lassign [$cell getLocation] x y
    puts [format "cts: %s enters through %s (%s) at (%.3f, %.3f) um" [[[$cell findITerm A] getNet] getName] \
              [$cell getName] [[$cell getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Bring the buffers behind each clock gate to their loads
# The tree builder legalizes its buffers itself, and those of a gate in the lane strip, which is
# closed to cells outside its group, went past the bank wall: one stood 78 um from its gate and
# its 16 flops. Each buffer below a gate goes to the centre of its loads, from the leaves up, and
# joins the strip where that lies in it.
set gated {}
set queue {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend queue $net }
}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend gated $inst
        lappend queue [[$inst findITerm Y] getNet]
    }
}
set gated_moved 0
foreach inst [lreverse $gated] {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set master [$inst getMaster]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2)}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2)}]
    incr gated_moved
}
puts "cts: $gated_moved buffers behind clock gates moved to their loads, [join_strip] of them join the lane strip"

# Bring the main tree's buffers whose loads lie in the lane strip into it
# Their loads are the lane and pivot gates and flops, but the tree builder legalized them out of
# the strip like the buffers behind the gates: one BUFx24 drove 22 lane 0 gates over 98 um of
# wire, and the gates' clock pins saw up to 154 ps at TT. A buffer at least three quarters of
# whose loads other than buffers lie in the strip goes to their centre where that lies in the
# strip, and joins it; a buffer that it drives keeps its place, at the end of the longer wire.
set strip_leaves 0
foreach port {clk_core clk_cfg} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set xs {}
        set ys {}
        set inside 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![dict exists $existing [$inst getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
                continue
            }
            lassign [$iterm getAvgXY] - x y
            lappend xs $x
            lappend ys $y
            if {$x >= [$strip_box xMin] && $x < [$strip_box xMax] && $y >= [$strip_box yMin] && $y < [$strip_box yMax]} {
                incr inside
            }
        }
        if {[llength $xs] == 0 || $inside < 0.75 * [llength $xs]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver getGroup] ne "NULL"} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {$x < [$strip_box xMin] || $x >= [$strip_box xMax] || $y < [$strip_box yMin] || $y >= [$strip_box yMax]} continue
        set master [$driver getMaster]
        $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $strip addInst $driver
        incr strip_leaves
    }
}
puts "cts: $strip_leaves buffers of the main trees moved to their loads in the lane strip"

# Split the leaves whose loads lie in two clusters apart
# The tree builder clusters its sinks by distance, and once gates stand beside their flops a
# cluster can reach past a macro: one BUFx24 east of bank 3 drove 14 gates in the channel west of
# it and 13 east of it, and the western gates' clock pins saw 81 ps at TT. The loads of each
# tree net, buffers aside, are sorted along the wider side of their box; where the widest gap
# exceeds clock_split_gap, the group on the far side of the gap from the driver gets a buffer of
# its own at its centre.
proc split_far_cluster {block net gap_limit master_name} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        if {![$iterm isInputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $x $y $iterm]
    }
    if {$driver eq "" || [llength $loads] < 2 || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set dbu [[$block getDb] getDbuPerMicron]
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set best_gap 0
    set cut 0
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $best_gap} {
            set best_gap $gap
            set cut $i
        }
    }
    if {$best_gap <= $gap_limit * $dbu} { return 0 }
    set low [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]
    lassign [[$driver findITerm Y] getAvgXY] - driver_x driver_y
    set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
    set middle [expr {([lindex $sorted [expr {$cut - 1}] $axis] + [lindex $sorted $cut $axis]) / 2.0}]
    set far [expr {$driver_at > $middle ? $low : $high}]

    # Leave a lone register on its net
    # A buffer in front of one flop delays that flop alone: split off so, the ingress's
    # write_valid, a port register, came 49.2 ps after the mean at SS, over sign-off's 46.9 ps
    # port skew, while a register's clock pin meets the slew limit on the longer wire.
    set lone [[[lindex $far 0 2] getInst] getMaster]
    if {[llength $far] == 1 && [regexp {^(SDF|DFF)} [$lone getName]]} { return 0 }
    set pins [lmap load $far { set iterm [lindex $load 2]; set _ "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell $master_name -load_pins [get_pins $pins] -buffer_name clkbuf_split
    set new_net [[lindex $far 0 2] getNet]
    set buffer ""
    foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || $buffer eq $driver} { error "cts: no buffer in front of [llength $far] loads of [$net getName]" }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 0 }]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]))}]
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return [llength $far]
}
set split_nets 0
foreach port {clk_core clk_cfg} {
    set queue [list [[$block findBTerm $port] getNet]]
    set nets {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    foreach net $nets {
        set moved [split_far_cluster $block $net $clock_split_gap $clock_split_buffer]
        if {$moved > 0} {
            puts "cts: [$net getName] split, $moved loads behind a buffer of their own"
            incr split_nets
        }
    }
}
puts "cts: $split_nets tree nets split where their loads lie apart"
detailed_placement
require_legal_placement
read_constraints $::env(SDC)
estimate_parasitics -placement

# Find each net of a tree, with its driver, from the clock port down through buffers
# The walk stops at clock gates and inverters, so that an SRAM is never hung on a gated or
# inverted branch.
proc tree_nets {block port} {
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        dict set found [$net getName] [list $net $driver $loads]
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

# Read the clock arrival at a pin, midway between early and late
proc arrival_at {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Hang each SRAM's clock gate on the register tree
# The gate moves beside the clock pin, so that the tree sees a small load however far the
# tap. It is fed by the nearest tree buffer that leads the registers' mean arrival at the fast
# corner by the set lead and a reserve for the wire, and an earlier tap is taken while the lead
# falls short. Delay buffers in front of the pin then bring the lead into its window.
set register_arrival [mean_clock_arrival clk_core fast]
set latest [expr {$register_arrival - $sram_clock_lead - $sram_tap_reserve}]
set taps {}
dict for {name entry} [tree_nets $block clk_core] {
    lassign $entry net driver loads
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set arrival [arrival_at [$driver getName]/Y fast]
    if {$arrival <= $latest} { lappend taps [list $driver $net $arrival] }
}
set sram_gate_master [[ord::get_db] findMaster $sram_clock_gate]

# Connect an SRAM gate to a tap, through a buffer beside the gate where the tap is far
# A tap 116 um away drove the gate's clock pin over its whole wire, 102 ps at TT against the
# 60 ps that every gate's clock pin keeps; the buffer takes the wire on its input instead.
proc feed_sram_gate {gate net distance} {
    global sram_tap_reach sram_delay_buffer dbu
    set input [$gate findITerm CLK]
    $input connect $net
    if {$distance > $sram_tap_reach * $dbu} {
        insert_buffer -buffer_cell $sram_delay_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_name sram_clock
    }
    estimate_parasitics -placement
}
proc unfeed_sram_gate {gate} {
    set input [$gate findITerm CLK]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match sram_clock* [$driver getName]]} {
        set upstream [[$driver findITerm A] getNet]
        $input disconnect
        [$driver findITerm A] disconnect
        set through [[$driver findITerm Y] getNet]
        [$driver findITerm Y] disconnect
        odb::dbInst_destroy $driver
        if {[llength [$through getITerms]] == 0} { odb::dbNet_destroy $through }
    } else {
        $input disconnect
    }
}
foreach entry $srams {
    lassign $entry inst gate
    set name [$inst getName]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] - pin_x pin_y

    # Size the gate for the macro's 25 fF clock pin, which an ICGx1 drives with a 390 ps edge
    $gate swapMaster $sram_gate_master
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    set input [$gate findITerm CLK]

    # Try taps from the nearest on, each one earlier than the last by the shortfall
    set reserve 0.0
    set chosen ""
    for {set attempt 0} {$attempt < 6} {incr attempt} {
        set best ""
        set best_distance inf
        foreach tap $taps {
            lassign $tap driver net arrival
            if {$arrival > $latest - $reserve} continue
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $tap
                set best_distance $distance
            }
        }
        if {$best eq ""} break
        feed_sram_gate $gate [lindex $best 1] $best_distance
        set lead [expr {$register_arrival - [arrival_at $name/clk fast]}]
        if {$chosen eq "" || $lead > [lindex $chosen 0]} {
            set chosen [list $lead $best $best_distance]
        }
        if {$lead >= $sram_clock_lead - $sram_lead_tolerance} break
        unfeed_sram_gate $gate
        set reserve [expr {$reserve + $sram_clock_lead - $lead}]
    }
    if {$chosen eq ""} { error "cts: no buffer of the tree leads the registers enough to clock $name" }

    # Keep the tap with the largest lead where none reached the window
    lassign $chosen lead best best_distance
    if {[$input getNet] eq "NULL"} {
        feed_sram_gate $gate [lindex $best 1] $best_distance
    }
    for {set step 0} {$step < 16} {incr step} {
        if {$lead <= $sram_clock_lead + $sram_lead_tolerance} break
        insert_buffer -buffer_cell $sram_delay_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_name sram_clock
        estimate_parasitics -placement
        set lead [expr {$register_arrival - [arrival_at $name/clk fast]}]
    }
    puts [format "cts: %s clocked %.1f ps ahead of the registers at the fast corner, from %s %.1f um away" \
              $name $lead [[lindex $best 0] getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# Balance clk_cfg to the insertion delay of clk_core
# Both clocks rise together at the pins, so the core's tree is matched at the root of the
# configuration tree, one buffer at a time, while that brings the means closer.
set core_arrival [mean_clock_arrival clk_core slow]
set root [[[lindex $clock_port_cells 1] findITerm Y] getNet]
for {set step 0} {$step < 40} {incr step} {
    set gap [expr {$core_arrival - [mean_clock_arrival clk_cfg slow]}]
    if {$gap <= $clock_balance_step / 2.0} break
    insert_buffer -buffer_cell $clock_balance_buffer -net [get_nets [$root getName]] -buffer_name cfg_balance
    estimate_parasitics -placement
}
puts [format "cts: clk_cfg mean arrival %.1f ps, clk_core %.1f ps at the slow corner" \
          [mean_clock_arrival clk_cfg slow] $core_arrival]

# Keep the port buffers as they are from here on
foreach cell $clock_port_cells { set_dont_touch [$cell getName] }

# Clock the gates of late clk_core port registers from an earlier tap
# Sign-off holds each register at a port within 5% of the period of its clock's mean arrival. A
# gate adds its own delay to its flops, so a gate whose flops include a port register and come
# later than the mean by more than port_clock_late is fed from the nearest tree buffer that
# arrives earlier by that excess at the slow corner.
proc through_buffers {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set source ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set source [$other getInst] }
        }
        if {$source eq "" || ![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return $source }
        set net [[$source findITerm A] getNet]
    }
    return ""
}
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set register [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$register getMaster] getName]]} {
            set register [through_buffers [$register findITerm A]]
        }
        if {$register ne "" && [string match SDF* [[$register getMaster] getName]]} { dict set port_registers [$register getName] 1 }
    }
}
set core_mean [mean_clock_arrival clk_core slow]
set core_nets [tree_nets $block clk_core]
set taps {}
dict for {name entry} $core_nets {
    lassign $entry net driver loads
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lappend taps [list $driver $net [arrival_at [$driver getName]/Y slow]]
}
set moved_gates 0
dict for {name -} $port_registers {
    set gate [through_buffers [[$block findInst $name] findITerm CLK]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
    if {![dict exists $core_nets [[[$gate findITerm CLK] getNet] getName]]} continue
    set late [expr {[arrival_at $name/CLK slow] - $core_mean - $port_clock_late}]
    if {$late <= 0} continue
    set gate_arrival [arrival_at [$gate getName]/CLK slow]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_distance inf
    foreach tap $taps {
        lassign $tap driver net arrival
        if {$arrival > $gate_arrival - $late || $arrival < $gate_arrival - 2 * $late - $port_clock_late} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    incr moved_gates
}
puts "cts: [dict size $port_registers] output port registers, $moved_gates of their gates fed from an earlier tap"

# Clock later the gates whose enable comes from an input port
# An input port's enable arrives its outside delay after the mean clock arrival, while a gate
# leads its flops by its own delay, so the enable is checked that much ahead of the flops' edge.
# At 937 ps the stream ports' valid and ready reached the ingress and egress gates 20 to 50 ps
# short at SS. Such a gate takes the fast threshold voltage, whose setup at SS is 20 to 25 ps
# shorter (an ICGx4 of RVT asks 60 to 68 ps, of SLVT 36 to 46 ps), and if that is not enough
# it moves to a later tap of the tree by its shortfall to the ECO's setup
# margin and a reserve, by at most port_enable_max_shift, and so that a flop of its that is at a
# port stays within port_clock_late of the mean arrival. The paths that its flops launch are
# repaired after; in the trial at 937 ps none of them came within 40 ps of the period.
proc worst_setup {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return [list inf ""] }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    list [get_property $path slack] $start
}
proc from_input_port {start} {
    global port_enable_ports
    if {$start eq "" || ![get_property $start is_port] || [get_property $start direction] ne "input"} { return 0 }
    foreach pattern $port_enable_ports {
        if {[string match $pattern [get_full_name $start]]} { return 1 }
    }
    return 0
}
proc flops_behind {gate} {
    set found {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* [[$inst getMaster] getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}
set core_mean [mean_clock_arrival clk_core slow]
set target_slack [expr {$eco_setup_margin + $port_enable_reserve}]
set later_gates 0
set fast_gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set input [$gate findITerm CLK]
    if {[$input getNet] eq "NULL" || ![dict exists $core_nets [[$input getNet] getName]]} continue
    lassign [worst_setup -to [get_pins [$gate getName]/ENA]] slack start
    if {![from_input_port $start] || $slack >= $target_slack} continue
    # A gate of the fast threshold voltage takes its enable 20 to 25 ps later at SS
    set fast_master [regsub {_[A-Z]+$} [[$gate getMaster] getName] _$port_gate_vt]
    if {[[$gate getMaster] getName] ne $fast_master} {
        $gate swapMaster [[ord::get_db] findMaster $fast_master]
        estimate_parasitics -placement
        incr fast_gates
        lassign [worst_setup -to [get_pins [$gate getName]/ENA]] slack start
        if {$slack >= $target_slack} continue
    }
    set want [expr {$target_slack - $slack}]
    set room $port_enable_max_shift
    foreach flop [flops_behind $gate] {
        set name [$flop getName]
        set feeder [lindex [worst_setup -to [get_pins $name/D]] 1]
        set at_port [expr {$feeder ne "" && [get_property $feeder is_port]}]
        if {[dict exists $port_registers $name] || $at_port} {
            set room [expr {min($room, $core_mean + $port_clock_late - [arrival_at $name/CLK slow])}]
        }
    }
    set shift [expr {min($want, $room)}]
    set old_net [$input getNet]
    set gate_arrival [arrival_at [$gate getName]/CLK slow]
    lassign [$gate getLocation] gate_x gate_y
    set old_arrival $gate_arrival
    foreach tap $taps {
        if {[lindex $tap 1] eq $old_net} { set old_arrival [lindex $tap 2] }
    }
    set candidates {}
    foreach tap $taps {
        lassign $tap driver net arrival
        if {$net eq $old_net || $arrival < $old_arrival + $port_enable_step || $arrival > $old_arrival + $shift} continue
        lassign [$driver getLocation] x y
        lappend candidates [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $net]
    }
    set moved 0
    if {$shift >= $port_enable_step} {
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
            set net [lindex $candidate 1]
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set gained [expr {[arrival_at [$gate getName]/CLK slow] - $gate_arrival}]
            if {$gained >= $port_enable_step && $gained <= $shift} {
                set moved 1
                break
            }
            $input disconnect
            $input connect $old_net
        }
        estimate_parasitics -placement
    }
    if {$moved} {
        incr later_gates
        puts [format "cts: %s enable %.1f ps from %s, clock %.1f ps later (room %.1f ps)" \
                  [$gate getName] $slack [get_full_name $start] $gained $room]
    } else {
        puts [format "cts: %s enable %.1f ps from %s kept its tap (room %.1f ps)" \
                  [$gate getName] $slack [get_full_name $start] $room]
    }
}
puts "cts: $later_gates gates with an input port's enable fed from a later tap, $fast_gates made $port_gate_vt"

# Clock later the ungated flops that an input port's data reaches short of the margin
# A flop without a gate hangs on a leaf of the tree, which comes ahead of the mean arrival by
# about a gate's delay, since the gated flops set that mean: the ingress state flops were
# clocked 55 to 71 ps early at SS and took the stream data 9 to 12 ps above the period. Each
# such flop gets delay buffers in front of its clock pin, by its shortfall to the ECO's setup
# margin and the reserve, while it stays within port_clock_late of the mean arrival.
set delayed_flops 0
foreach flop [$block getInsts] {
    if {![string match SDF* [[$flop getMaster] getName]]} continue
    set input [$flop findITerm CLK]
    if {[$input getNet] eq "NULL" || ![dict exists $core_nets [[$input getNet] getName]]} continue
    set name [$flop getName]
    lassign [worst_setup -to [get_pins $name/D]] slack start
    if {![from_input_port $start] || $slack >= $target_slack} continue
    set start_arrival [arrival_at $name/CLK slow]
    set room [expr {min($port_enable_max_shift, $core_mean + $port_clock_late - $start_arrival)}]
    set shift [expr {min($target_slack - $slack, $room)}]
    set added 0
    set step 0.0
    while {$added < 4 && ($added == 0 ? $shift >= $port_flop_delay_min : $step + ($step / $added) <= $shift)} {
        insert_buffer -buffer_cell $sram_delay_buffer -load_pins [get_pins $name/CLK] -buffer_name port_clock
        estimate_parasitics -placement
        incr added
        set step [expr {[arrival_at $name/CLK slow] - $start_arrival}]
    }
    if {$added > 0} { incr delayed_flops }
    puts [format "cts: %s data %.1f ps from %s, clock %.1f ps later through %d buffers (room %.1f ps)" \
              $name $slack [get_full_name $start] $step $added $room]
}
puts "cts: $delayed_flops ungated flops at input ports clocked later"

# Read the constraints again with the tree in place
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Move the clock buffers off the rails' dead ends
# The rails end at each macro's side edges, where they are fed from one side only, by the
# nearest M5 strap of each net. A clock buffer there draws two to three times the mean current
# and set the worst drop of the grid, so each one between a macro's edge and the farther of the
# two nearest straps goes just past that strap, and detailed placement then finds it a site.
set straps {}
foreach net_name {VDD VSS} {
    set xs {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5" || [$shape getDY] < [$shape getDX]} continue
            lappend xs [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
    }
    dict set straps $net_name [lsort -integer -unique $xs]
}
set zones {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [$box xMin]
    set east [$box xMax]
    set west_end $west
    set east_end $east
    foreach net_name {VDD VSS} {
        set below {}
        set above {}
        foreach x [dict get $straps $net_name] {
            if {$x < $west} { lappend below $x }
            if {$x > $east} { lappend above $x }
        }
        if {[llength $below] > 0} { set west_end [expr {min($west_end, [lindex $below end])}] }
        if {[llength $above] > 0} { set east_end [expr {max($east_end, [lindex $above 0])}] }
    }
    lappend zones [list $west_end $west [$box yMin] [$box yMax] -1] [list $east $east_end [$box yMin] [$box yMax] 1]
}
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|clkload|cfg_balance|sram_clock|port_clock|delaybuf)|\.u_clock_gate\.u_icg$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    foreach zone $zones {
        lassign $zone low high bottom top side
        if {$x + $width <= $low || $x >= $high || $y < $bottom || $y >= $top} continue
        set x [expr {$side < 0 ? $low - $width - $site_width * $dbu : $high + $site_width * $dbu}]
        $inst setLocation [expr {round($x)}] $y
        incr moved
        break
    }
}
puts "cts: $moved clock buffers moved off the rails' dead ends beside the macros"

# Place the new clock buffers
# Repair waits for the next stage, which first orders the scan chains on this tree.
puts "cts: [join_strip] clock buffers join the lane strip"
detailed_placement
require_legal_placement
require_supplies $block

write_db $stage_out.odb
write_def $stage_out.def
