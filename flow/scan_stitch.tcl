# Scan stitch

source flow/open.tcl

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

# Sort flops along a path that climbs the west half of their box and comes down the east half
# Strips of four rows are walked east and west in turn, so that each hop stays short.
proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list $x $y $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set strip [expr {4 * 270}]
    set path {}
    foreach part [list [lrange $keyed 0 $half-1] [lrange $keyed $half end]] direction {1 -1} {
        set ranked {}
        foreach item $part {
            lassign $item x y inst
            set row [expr {$direction * ($y / $strip)}]
            set along [expr {($row % 2 == 0) ? $x : -$x}]
            lappend ranked [list $row $along $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
            lappend path [lindex $item 2]
        }
    }
    return $path
}

# Group the scan flops by clock
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port_of [$inst findITerm CLK]] {
        clk_core { lappend core_flops $inst }
        clk_cfg { lappend cfg_flops $inst }
        default { error "scan stitch: [$inst getName] has no clock port" }
    }
}
puts "scan stitch: [llength $core_flops] clk_core flops, [llength $cfg_flops] clk_cfg flops"

# Cut the clk_core flops into bands of equal count, west to east
set core_chains [expr {$scan_chains - 1}]
set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set chains $chain [serpentine [lrange $by_x $first $last]]
}
dict set chains $cfg_chain [serpentine $cfg_flops]

# Remove what drove a port before it joins a chain
proc drop_dead {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        odb::dbNet_destroy $net
        if {$source eq "" || ![regexp {^(BUF|INV|HB|TIE)} [[$source getMaster] getName]]} return
        set next "NULL"
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $source
        set net $next
    }
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so every stage inverts and the chain carries its data inverted in turn.
dict for {chain flops} $chains {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    drop_dead $old
    puts "scan stitch: chain $chain holds [llength $flops] flops, last [[lindex $flops end] getName]"
}

# Check the stitched design before timing it
require_constrained
require_supplies $block
require_legal_macros $block

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $stage_out.odb
write_def $stage_out.def
