# Clock tree

set corners {slow fast}
source flow/open.tcl

# Price clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off the net
# The tree builder gives macros a tree of their own, clocked far ahead of the registers, so
# the SRAMs are hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend srams $inst
        $pin disconnect
    }
}

# Build both trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -max_sink_slew $clock_max_slew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set ::clock_tree_built 1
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

# Hang each SRAM on the register tree through a buffer of its own
# The buffer stands beside the clock pin, so that the tree sees a small load however far the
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
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach inst $srams {
    set name [$inst getName]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] - pin_x pin_y
    set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_clock_buffer]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block ${name}_clock]
    $local setSigType CLOCK
    [$buffer findITerm Y] connect $local
    $pin connect $local
    set input [$buffer findITerm A]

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
        insert_buffer -buffer_cell $sram_delay_buffer -load_pins [get_pins $name/clk] -buffer_name sram_clock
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
    if {![regexp {^(clkbuf|clkload|cfg_balance|sram_clock|delaybuf)|_clock_buffer$} [$inst getName]]} continue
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
detailed_placement
require_legal_placement
require_supplies $block

write_db $stage_out.odb
write_def $stage_out.def
