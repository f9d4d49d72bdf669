# Timing ECO on the routed design

set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# Take up the long wires of the paths under a setup slack
# Returns how many wires were taken up, each one whose delay on such a path exceeds
# eco_wire_delay.
proc take_up_detours {slack_limit} {
    global eco_wire_delay eco_wire_paths
    set detours 0
    foreach path [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count $eco_wire_paths -endpoint_path_count 1] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "input" && [get_property [lindex $previous 0] direction] eq "output"
                && $arrival - [lindex $previous 1] > $eco_wire_delay} {
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr detours
                }
            }
            set previous [list $pin $arrival]
        }
    }
    return $detours
}

# Route in detail, going on while the violations fall
proc route_in_detail {} {
    global stage_out route_iterations route_continuations
    detailed_route -output_drc $stage_out.drc.rpt -droute_end_iter $route_iterations -verbose 1
    set violations [route_violations $stage_out.drc.rpt]
    for {set call 1} {$call <= $route_continuations && $violations > 0} {incr call} {
        puts "eco: $violations violations left, routing on"
        detailed_route -output_drc $stage_out.drc.rpt -droute_end_iter $route_iterations -verbose 1
        set left [route_violations $stage_out.drc.rpt]
        if {$left >= $violations} {
            set violations $left
            break
        }
        set violations $left
    }
    return $violations
}

# Extract the routed wires and time them
proc time_extracted {} {
    global platform stage_out corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_out.spef
    foreach corner $corners {
        read_spef -corner $corner $stage_out.spef
    }
    read_constraints $::env(SDC)
}

# Time the routed design on its extracted wires
set spef [file rootname $stage_in].spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints $::env(SDC)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set over [regexp -all {VIOLATED} $limits]
puts [format "eco: worst setup slack %.1f ps, hold %.1f ps, %d pins over a slew or load limit before" \
          $setup $hold $over]

# Find the clock buffers that drive too slow an edge into their registers
# Sign-off holds register clock pins to a tighter slew at the typical corner than Liberty does,
# and the tree builder eased its aim where rows were full.
set clock_pin_slew $eco_clock_pin_slew
set clock_sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set_max_transition $clock_pin_slew -clock_path [all_clocks]
with_output_to_variable clock_limits {report_check_types -max_slew -violators}
set slow_drivers {}
foreach line [split $clock_limits "\n"] {
    if {![regexp {^(\S+)/CLK\s.*VIOLATED} $line -> register]} continue
    set inst [$block findInst [string map {[ {\[} ] {\]}} $register]]
    if {$inst eq "NULL"} { set inst [$block findInst $register] }
    if {$inst eq "NULL"} { error "eco: no instance $register" }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict set slow_drivers [[$iterm getInst] getName] 1 }
    }
}
puts "eco: [dict size $slow_drivers] clock buffers and gates drive register pins slower than $clock_pin_slew ps"
set_max_transition 320 -clock_path [all_clocks]

# Repair what misses, moving only the cells that change
# Unchanged cells are locked through detailed placement and the routes of the nets that the
# repair touched are redone in an incremental route.
set rerouted [expr {$setup < $eco_setup_margin + $eco_setup_guard || $hold < $eco_hold_margin || $over > 0 || [dict size $slow_drivers] > 0}]
if {$rerouted} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set before [$inst getName] [[$inst getMaster] getName] }
    }
    global_route -start_incremental

    # Take surplus hold buffers off the paths that miss setup
    # The tree stage adds hold buffers on its placement estimate of the clock arrivals, which put
    # some port registers 15 ps later against the reference than the routed tree does. There
    # they only cost setup, so the buffer with the most hold slack behind it is removed, one at a
    # time with timing updated between, while the hold margin stays.
    set surplus_removed {}
    for {set round 0} {$round < $eco_surplus_rounds} {incr round} {
        set best ""
        set best_slack [expr {$eco_hold_margin + $eco_hold_buffer_delay}]
        foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max [expr {$eco_setup_margin + $eco_setup_guard}]] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq "" || ![string match hold* [get_full_name $cell]]} continue
                set hold_slack [get_property $pin slack_min]
                if {$hold_slack > $best_slack} {
                    set best [get_full_name $cell]
                    set best_slack $hold_slack
                }
            }
        }
        if {$best eq "" || [$block findInst $best] eq "NULL"} break
        remove_buffers $best
        lappend surplus_removed $best
    }
    puts "eco: [llength $surplus_removed] surplus hold buffers removed from paths that missed setup"

    # Give each slow clock buffer or clock gate the next size up
    # A gate copy drives its flops itself, and sign-off read up to 66 ps at their pins at TT.
    dict for {name -} $slow_drivers {
        set inst [$block findInst $name]
        set gate_vt [regsub {^ICG\w+_ASAP7_75t_} [[$inst getMaster] getName] {}]
        foreach sizes [list $clock_sizes [regsub -all {_R\M} $clock_gate_sizes _$gate_vt]] {
            set size [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$size >= 0 && $size + 1 < [llength $sizes]} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
            }
        }
    }

    # Give the driver of each load over the slew limit on the extracted wires the next size up
    # The incremental route's estimate can miss a wire that detailed routing led far: a BUFx2
    # drove 30 fF over 53 um along the north edge into a BUFx16f, 8 ps over the limit once
    # extracted, and the repair below, which times the estimate, left it in three rounds.
    set load_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
    set upsized 0
    foreach line [split $limits "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
        if {$inst eq "NULL"} { set inst [$block findInst $name] }
        if {$inst eq "NULL"} { error "eco: no instance $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getInst]
            if {[$driver isDoNotTouch] || ![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size vt]} continue
            set next [lsearch -exact $load_sizes $size]
            if {$next < 0 || $next + 1 >= [llength $load_sizes]} continue
            $driver swapMaster [[ord::get_db] findMaster [lindex $load_sizes [expr {$next + 1}]]_ASAP7_75t_$vt]
            incr upsized
        }
    }
    puts "eco: $upsized drivers of loads over the slew limit made one size larger"

    # Give the gates whose enable misses the setup margin the fast threshold voltage
    # A gate checks its enable ahead of its flops' edge by its own delay and setup, and an ICGx4
    # of SLVT asks 36 to 46 ps of setup at SS against 60 to 68 ps of RVT. Timing repair leaves
    # the gates alone, so this round swaps them, on the same footprint and pins; an SRAM's gate
    # keeps its threshold voltage and with it the SRAM's lead.
    set fast_gates 0
    foreach inst [$block getInsts] {
        if {![regexp {^(ICG\w+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} continue
        if {[string match *u_clock_gate.u_icg [$inst getName]]} continue
        set enable [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/ENA]
        if {[llength $enable] != 1} { error "eco: no enable pin on [$inst getName]" }
        set slack [get_property $enable slack_max]
        if {![string is double -strict $slack] || $slack >= $eco_setup_margin} continue
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$eco_gate_vt]
        incr fast_gates
    }
    puts "eco: $fast_gates clock gates whose enable missed the setup margin made $eco_gate_vt"

    # Repair slew, load, setup and hold
    # Slew and load keep a margin, because sign-off extracts the wires again and the ones
    # repaired without it stayed over their limit there.
    set eco_limit_margin 15
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    # Setup and hold are repaired after the clock buffers change size, since the new sizes move
    # the clock arrivals. Each repair leaves a path that already meets its margin alone, so that
    # no hold buffer goes in where the extracted wires hold without it.
    repair_timing -setup -setup_margin $eco_setup_margin
    if {[sta::worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    }

    # Lay out again the wires of the nets whose loads still see too slow an edge
    # A wire that detailed routing led around a bank wall can carry twice the load that the
    # repair's estimate gives it, and no buffer fits over the banks. Its route is taken up, so
    # that the incremental routes lay it anew through the channels as they stand now.
    with_output_to_variable limits {report_check_types -max_slew -violators}
    set taken_up 0
    foreach line [split $limits "\n"] {
        if {![regexp {^(\S+)/\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
        if {$inst eq "NULL"} { set inst [$block findInst $name] }
        if {$inst eq "NULL"} { error "eco: no instance $name" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr taken_up
            }
        }
    }
    puts "eco: wires of $taken_up nets into pins over the slew limit taken up"

    # Lay out again the long wires of the paths under the setup margin
    # Each wire whose delay on such a path exceeds eco_wire_delay was led around a macro or a
    # crowded channel by an earlier route.
    set detours [take_up_detours $eco_setup_margin]
    puts "eco: wires of $detours nets with a delay over $eco_wire_delay ps on late paths taken up"
    set locked {}
    dict for {name master} $before {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    route_in_detail

    # Lay out again the wires that this round's own route led around
    # The incremental route can detour a wire that the repair sized for a short one: in one
    # round a BUFx2 drove 51 fF where its net had run 18 um, and the round ended 47 ps under
    # the margin with no round after it. While the extracted result misses the margin, the
    # long wires of its late paths are taken up and routed again.
    for {set pass 1} {$pass <= $eco_detour_passes} {incr pass} {
        time_extracted
        set worst [sta::worst_slack -max]
        if {$worst >= $eco_setup_margin} break
        global_route -start_incremental
        set taken [take_up_detours $eco_setup_margin]
        if {$taken == 0} {
            global_route -end_incremental
            break
        }
        global_route -end_incremental
        route_in_detail
        puts [format "eco: pass %d, worst setup %.1f ps, wires of %d nets with a delay over %s ps routed again" \
                  $pass $worst $taken $eco_wire_delay]
    }
    filler_placement $fill_cells
    global_connect
    require_legal_placement
    require_supplies $block
}

write_db $stage_out.odb
write_def $stage_out.def
if {$rerouted} {
    require_clean_route $stage_out.drc.rpt
}

# Extract the result and report it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_out.spef
foreach corner $corners {
    read_spef -corner $corner $stage_out.spef
}
read_constraints $::env(SDC)
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $stage_out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_out.hold.rpt
