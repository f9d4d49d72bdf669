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

# Build both trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -max_sink_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set ::clock_tree_built 1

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
        $input connect [lindex $best 1]
        estimate_parasitics -placement
        set lead [expr {$register_arrival - [arrival_at $name/clk fast]}]
        if {$chosen eq "" || $lead > [lindex $chosen 0]} {
            set chosen [list $lead $best $best_distance]
        }
        if {$lead >= $sram_clock_lead - $sram_lead_tolerance} break
        $input disconnect
        set reserve [expr {$reserve + $sram_clock_lead - $lead}]
    }
    if {$chosen eq ""} { error "cts: no buffer of the tree leads the registers enough to clock $name" }

    # Keep the tap with the largest lead where none reached the window
    lassign $chosen lead best best_distance
    if {[$input getNet] eq "NULL"} {
        $input connect [lindex $best 1]
        estimate_parasitics -placement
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
set root [[$block findBTerm clk_cfg] getNet]
for {set step 0} {$step < 40} {incr step} {
    set gap [expr {$core_arrival - [mean_clock_arrival clk_cfg slow]}]
    if {$gap <= $clock_balance_step / 2.0} break
    insert_buffer -buffer_cell $clock_balance_buffer -net [get_nets [$root getName]] -buffer_name cfg_balance
    estimate_parasitics -placement
}
puts [format "cts: clk_cfg mean arrival %.1f ps, clk_core %.1f ps at the slow corner" \
          [mean_clock_arrival clk_cfg slow] $core_arrival]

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
    if {![regexp {^(clkbuf|clkload|cfg_balance|sram_clock|delaybuf)|\.u_clock_gate\.u_icg$} [$inst getName]]} continue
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
