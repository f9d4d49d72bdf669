# Scan order on the clock tree

set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock arrival at a pin at the fast corner, midway between early and late
proc fast_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan order: no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Trace a clock pin back over buffers, inverters and clock gates to its port
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set source ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set source $other }
        }
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
            set net ""
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { set net [$input getNet] }
            }
        } else {
            return ""
        }
    }
    return ""
}

# The clock gate behind which a clock pin sits, or else its leaf net
proc clock_group {iterm} {
    set leaf [$iterm getNet]
    set net $leaf
    while {$net ne "NULL"} {
        set source ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set source [$other getInst] }
        }
        if {$source eq ""} break
        set cell [[$source getMaster] getName]
        if {[string match ICG* $cell]} { return [$source getName] }
        if {![regexp {^(BUF|INV|HB|CKINV)} $cell]} break
        set net [[$source findITerm A] getNet]
    }
    return [$leaf getName]
}

# The one load of a net, or nothing where it has several
proc only_load {net} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}
}

# Remove buffers and nets that drive nothing any more
proc drop_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        odb::dbNet_destroy $net
        if {$source eq "" || ![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} return
        set next "NULL"
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $source
        set net $next
    }
}

# Find each chain's ends
# Chain n starts at the net that the port buffer of scan_in[n] drives and ends at the input of
# the port buffer of scan_out[n].
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set load [only_load [[$block findBTerm scan_in\[$chain\]] getNet]]
    if {$load eq "" || ![string match BUF* [[[$load getInst] getMaster] getName]]} {
        error "scan order: scan_in\[$chain\] has no port buffer"
    }
    set head [[[$load getInst] findITerm Y] getNet]
    set tail ""
    foreach iterm [[[$block findBTerm scan_out\[$chain\]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set tail [[$iterm getInst] findITerm A] }
    }
    if {$tail eq "" || ![string match BUF* [[[$tail getInst] getMaster] getName]]} {
        error "scan order: scan_out\[$chain\] has no port buffer"
    }
    dict set ends $chain [list $head $tail]
}

# Group each clock's scan flops by their clock gate, or by their leaf where none
# The leaves behind one gate share their clock path down to it, so a hop between them keeps its
# hold slack, and a hop between gates does not.
set leaves {}
set leaf_clock {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock ni {clk_core clk_cfg}} { error "scan order: [$inst getName] has no clock port" }
    set leaf [clock_group [$inst findITerm CLK]]
    dict lappend leaves $leaf $inst
    dict set leaf_clock $leaf $clock
    incr flop_count
}
puts "scan order: $flop_count flops in [dict size $leaves] groups by clock gate or leaf"

# Measure each leaf's centre and its clock arrival at the fast corner
set leaf_data {}
dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $flops]
    set arrivals {}
    set seen {}
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        if {[lsearch -exact $seen $net] >= 0} continue
        lappend seen $net
        lappend arrivals [fast_arrival [$inst getName]/CLK]
    }
    set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set leaf_data $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $arrival]
}

# Find each clock's mean arrival over its scan flops
set mean_arrival {}
foreach clock {clk_core clk_cfg} {
    set sum 0.0
    set count 0
    dict for {leaf flops} $leaves {
        if {[dict get $leaf_clock $leaf] ne $clock} continue
        set sum [expr {$sum + [lindex [dict get $leaf_data $leaf] 2] * [llength $flops]}]
        incr count [llength $flops]
    }
    dict set mean_arrival $clock [expr {$sum / $count}]
}

# Share the leaves among the chains of each clock in bands from west to east
# Each chain gets an equal count of flops, and the leaf at a band's edge is split between two
# chains.
set members {}
foreach clock {clk_core clk_cfg} {
    set ordered {}
    dict for {leaf data} $leaf_data {
        if {[dict get $leaf_clock $leaf] eq $clock} { lappend ordered [list [lindex $data 0] $leaf] }
    }
    set ordered [lsort -integer -index 0 $ordered]
    set chain_list [expr {$clock eq "clk_cfg" ? [list $cfg_chain] : [lsearch -all -inline -not -exact [lsort -integer [dict keys $ends]] $cfg_chain]}]
    set count 0
    foreach item $ordered { incr count [llength [dict get $leaves [lindex $item 1]]] }
    set index 0
    set placed 0
    foreach item $ordered {
        set leaf [lindex $item 1]
        set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [dict get $leaves $leaf]]
        while {[llength $flops] > 0} {
            set chain [lindex $chain_list $index]
            set quota [expr {($index + 1) * $count / [llength $chain_list] - $placed}]
            set part [lrange $flops 0 $quota-1]
            set flops [lrange $flops $quota end]
            dict lappend members $chain [list $leaf $part]
            incr placed [llength $part]
            if {[llength $flops] > 0} { incr index }
        }
    }
}

# Order each chain's leaves from late to early clock arrival, near ones first
# A hop from a leaf to one whose clock comes later by more than the allowance needs hold
# buffers, so the next leaf is the one nearest in place and arrival, where each picosecond
# that the arrival falls counts as scan_arrival_weight um of distance.
set unsafe 0
set orders {}
dict for {chain groups} $members {
    set left $groups
    set start 0
    set latest -inf
    for {set index 0} {$index < [llength $left]} {incr index} {
        set arrival [lindex [dict get $leaf_data [lindex $left $index 0]] 2]
        if {$arrival > $latest} {
            set latest $arrival
            set start $index
        }
    }
    set group [lindex $left $start]
    set left [lreplace $left $start $start]
    set path [list $group]
    while {[llength $left] > 0} {
        lassign [dict get $leaf_data [lindex $group 0]] x y arrival
        set best ""
        set best_cost inf
        set fallback ""
        set fallback_distance inf
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [dict get $leaf_data [lindex $left $index 0]] other_x other_y other_arrival
            set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
            if {$distance < $fallback_distance} {
                set fallback $index
                set fallback_distance $distance
            }
            if {$other_arrival > $arrival + $scan_skew_allowance} continue
            set cost [expr {$distance + $scan_arrival_weight * ($arrival - $other_arrival)}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            set best $fallback
            incr unsafe
        }
        set group [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend path $group
    }

    # Walk each leaf's flops from the one nearest the last flop of the leaf before
    set order {}
    set last ""
    foreach group $path {
        set flops [lindex $group 1]
        while {[llength $flops] > 0} {
            set pick 0
            if {$last ne ""} {
                lassign [$last getLocation] x y
                set pick_distance inf
                for {set index 0} {$index < [llength $flops]} {incr index} {
                    lassign [[lindex $flops $index] getLocation] other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$distance < $pick_distance} {
                        set pick $index
                        set pick_distance $distance
                    }
                }
            }
            set last [lindex $flops $pick]
            set flops [lreplace $flops $pick $pick]
            lappend order $last
        }
    }

    # Put a flop of a leaf near the mean arrival at each end
    # The first and the last flop of a chain are port registers, which sign-off holds within 5% of
    # the period of the clock's mean arrival, so they come from the leaves nearest it. The two
    # hops that this makes are left to hold repair.
    set clock [dict get $leaf_clock [lindex $path 0 0]]
    set nearest {}
    foreach inst $order {
        set leaf [clock_group [$inst findITerm CLK]]
        set gap [expr {abs([lindex [dict get $leaf_data $leaf] 2] - [dict get $mean_arrival $clock])}]
        lappend nearest [list $gap $inst]
    }
    lassign [lmap item [lrange [lsort -real -index 0 $nearest] 0 1] { lindex $item 1 }] head tail
    set order [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $head] $tail]
    set order [list $head {*}$order $tail]
    dict set orders $chain $order
    puts "scan order: chain $chain, [llength $order] flops on [llength $path] leaves"
}
puts "scan order: $unsafe hops between leaves that a later clock makes hold-critical"

# Stitch the chains again in the new order
set old_nets {}
set old_wire 0.0
dict for {leaf flops} $leaves {
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match SDFH* [[[$other getInst] getMaster] getName]]} {
                lassign [[$other getInst] getLocation] x y
                lassign [$inst getLocation] other_x other_y
                set old_wire [expr {$old_wire + (abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
            }
        }
        lappend old_nets [$net getName]
        $iterm disconnect
    }
}
dict for {chain record} $ends {
    set tail [lindex $record 1]
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
}
set wire 0.0
dict for {chain order} $orders {
    lassign [dict get $ends $chain] net tail
    set previous ""
    foreach inst $order {
        [$inst findITerm SI] connect $net
        if {$previous ne ""} {
            lassign [$previous getLocation] x y
            lassign [$inst getLocation] other_x other_y
            set wire [expr {$wire + (abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
        }
        set previous $inst
        set net [[$inst findITerm QN] getNet]
    }
    $tail connect $net
}
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_dead $net }
}
puts [format "scan order: chains stitched again, %.0f um between neighbours, %.0f um before" $wire $old_wire]

# Repair slew and load, setup at the slow corner and hold at the fast one
read_constraints $::env(SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
require_legal_placement
require_supplies $block

# Report the result
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $stage_out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_out.hold.rpt

write_db $stage_out.odb
write_def $stage_out.def
