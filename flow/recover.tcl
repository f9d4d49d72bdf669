# Power and area recovery on the routed design

set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

set spef [file rootname $stage_in].spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints $::env(SDC)

# Count the hold buffers and the area before
proc hold_buffers {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} { lappend names [$inst getName] }
    }
    return $names
}
proc cell_area {block} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / double($dbu * $dbu)}]
}
set held [hold_buffers $block]
puts [format "recover: before, setup %.1f ps, hold %.1f ps, %d hold buffers, cell area %.1f um2" \
          [sta::worst_slack -max] [sta::worst_slack -min] [llength $held] [cell_area $block]]

remove_fillers
set before_places {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        dict set before_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}
global_route -start_incremental

# Hold slack through a buffer at one corner, less its own delay on that path
proc hold_left {name corner} {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} { return inf }
    set path [lindex $paths 0]
    set previous ""
    set delay 0.0
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        if {[get_full_name [get_property $point pin]] eq "$name/Y" && $previous ne ""} {
            set delay [expr {$arrival - $previous}]
        }
        set previous $arrival
    }
    return [expr {[get_property $path slack] - $delay}]
}

# Take off the hold buffers that no corner needs
# The pre-route stages repair hold on estimated wires, and the routed, extracted design shows
# buffers whose paths hold without them. One pass takes them in order of fast-corner slack, each
# judged on the timing after the removals before it. The guard covers the joined net, which is
# timed on an estimate until it is routed.
set ranked {}
foreach name $held {
    set pin [get_pins $name/Y]
    lappend ranked [list [get_property $pin slack_min] $name]
}
set needed [dict create slow $recover_hold_guard fast [expr {$eco_hold_margin + $recover_hold_guard}]]
set removed {}
foreach item [lsort -real -decreasing -index 0 $ranked] {
    set name [lindex $item 1]
    if {[$block findInst $name] eq "NULL"} continue
    set keep 0
    foreach corner $corners {
        if {[hold_left $name $corner] < [dict get $needed $corner]} {
            set keep 1
            break
        }
    }
    if {$keep} continue
    remove_buffers $name
    lappend removed $name
}
puts [format "recover: %d of %d hold buffers removed, worst hold now %.1f ps" \
          [llength $removed] [llength $held] [sta::worst_slack -min]]

# Worst setup slack through a cell's outputs
proc cell_slack {inst} {
    set worst inf
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Slowest edge at a cell's outputs
proc cell_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Leave out registers, clock and port cells, and what the flow keeps
proc recoverable {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} { return 0 }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|TIE)} $master]} { return 0 }
    if {[regexp {^(clkbuf|clkload|sram_clock|port_clock|cfg_balance|delaybuf|input|output|port_buffer)|_clock_buffer$} [$inst getName]]} { return 0 }
    if {[$inst isDoNotTouch]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}
set recover_slack [expr {$recover_setup_margin + $eco_setup_guard}]

# Rank the cells by the setup slack through them
set ranked {}
foreach inst [$block getInsts] {
    if {[recoverable $inst]} { lappend ranked [list [cell_slack $inst] [$inst getName]] }
}

# Take off setup rebuffering where the buffer and its driver have room
# A buffer stronger than its driver stays, and two in a row never go. The buffers go together, and then each driver on a path under the margin, or left with a
# slow edge, gets its buffers back, round by round.
set unbuffered {}
foreach item $ranked {
    lassign $item slack name
    if {$slack < $recover_slack + $recover_buffer_room || ![regexp {^(rebuffer|split)} $name]} continue
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![recoverable $driver] || [cell_slack $driver] < $recover_slack + $recover_buffer_room} continue
    if {[[$driver getMaster] getWidth] < [[$inst getMaster] getWidth] || [dict exists $unbuffered [$driver getName]]} continue
    set loads {}
    set chained 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[dict exists $unbuffered [[$iterm getInst] getName]]} { set chained 1 }
        if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {$chained || [llength $loads] == 0 || [llength [[[$inst findITerm Y] getNet] getBTerms]] > 0} continue
    lassign [$inst getLocation] x y
    dict set unbuffered $name [list [$driver getName] [[$inst getMaster] getName] $x $y $loads]
}
if {[dict size $unbuffered] > 0} { remove_buffers {*}[dict keys $unbuffered] }
puts [format "recover: %d setup buffers with room removed, setup %.1f ps" [dict size $unbuffered] [sta::worst_slack -max]]
set by_driver {}
dict for {name record} $unbuffered {
    dict lappend by_driver [lindex $record 0] $name
}
proc restore_buffers {driver} {
    global by_driver unbuffered dbu
    set count 0
    foreach name [dict get $by_driver $driver] {
        lassign [dict get $unbuffered $name] - master x y loads
        insert_buffer -load_pins [get_pins $loads] -buffer_cell $master \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name rebuffer
        dict unset unbuffered $name
        incr count
    }
    dict unset by_driver $driver
    return $count
}
for {set round 0} {$round < $recover_rounds} {incr round} {
    set restored 0
    dict for {driver names} $by_driver {
        if {[cell_slew [$block findInst $driver]] > $recover_slew_limit} { incr restored [restore_buffers $driver] }
    }
    foreach path [find_timing_paths -path_delay max -slack_max $recover_slack -group_path_count $recover_paths -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne "" && [dict exists $by_driver [get_full_name $cell]]} {
                incr restored [restore_buffers [get_full_name $cell]]
            }
        }
    }
    puts [format "recover: round %d, %d setup buffers put back, setup %.1f ps" $round $restored [sta::worst_slack -max]]
    if {$restored == 0} break
}
puts "recover: [dict size $unbuffered] setup buffers stay removed"

# Give spare setup slack back as smaller cells and higher threshold voltages
# A cell with room takes one step: the next smaller size of its function at its threshold
# voltage, or with more room still, where it has no smaller size, the next higher threshold
# voltage. A cell whose edge is already slow keeps its size. The steps are taken together, and
# then every changed cell on a path under the margin gets its cell back, round by round.
set vt_rank {R 0 L 1 SL 2}
set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} continue
        set barred 0
        foreach pattern $barred_cells {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {!$barred} { dict lappend masters $function/$vt [list [$master getWidth] $name] }
    }
}
set changed {}
set resized 0
set vt_changed 0
foreach item $ranked {
    lassign $item slack name
    set inst [$block findInst $name]
    if {$slack < $recover_slack + $recover_size_room || $inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive vt]} continue
    set width [[$inst getMaster] getWidth]
    set smaller {}
    foreach choice [dict get $masters $function/$vt] {
        if {[lindex $choice 0] < $width} { lappend smaller $choice }
    }
    if {$recover_resize && [llength $smaller] > 0 && [cell_slew $inst] < $recover_slew} {
        replace_cell $name [lindex [lsort -integer -index 0 $smaller] end 1]
        dict set changed $name $master
        incr resized
    } elseif {$vt ne "R" && $slack >= $recover_slack + $recover_vt_room} {
        set higher [expr {$vt eq "SL" ? "L" : "R"}]
        foreach choice [dict get $masters $function/$higher] {
            if {[lindex $choice 0] == $width} {
                replace_cell $name [lindex $choice 1]
                dict set changed $name $master
                incr vt_changed
                break
            }
        }
    }
}
puts [format "recover: %d cells made one size smaller, %d given a higher threshold voltage, setup %.1f ps" \
          $resized $vt_changed [sta::worst_slack -max]]
for {set round 0} {$round < $recover_rounds} {incr round} {
    set restored 0
    foreach path [find_timing_paths -path_delay max -slack_max $recover_slack -group_path_count $recover_paths -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {![dict exists $changed $name]} continue
            replace_cell $name [dict get $changed $name]
            dict unset changed $name
            incr restored
        }
    }
    puts [format "recover: round %d, %d cells restored, setup %.1f ps" $round $restored [sta::worst_slack -max]]
    if {$restored == 0} break
}
puts "recover: [dict size $changed] cells keep a smaller size or a higher threshold voltage"

# Repair slew and load where smaller cells broke a limit, then setup where it fell short
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $recover_slack
puts [format "recover: after recovery, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair hold where it now misses
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
}

# Place the changed cells, the others locked
set locked {}
dict for {name record} $before_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    regsub {_ASAP7_75t_(R|L|SL)$} [lindex $record 0] "" footprint
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "" now
    if {$now ne $footprint} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route again every net on a moved, resized or new cell
set rerouted {}
set moved 0
set changed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {[dict exists $before_places $name]} {
        lassign [dict get $before_places $name] master x y
        set same_place [expr {[list {*}[$inst getLocation]] eq [list $x $y]}]
        # A cell of another threshold voltage has the same layout, so its wires stay
        regsub {_ASAP7_75t_(R|L|SL)$} $master "" footprint
        regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "" now
        set same_master [expr {$now eq $footprint}]
        if {$same_place && $same_master} continue
        if {!$same_place} { incr moved }
        if {!$same_master} { incr changed }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set rerouted [$net getName] 1 }
    }
}
set destroyed 0
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "recover: $changed cells of another size, $moved moved; wires of $destroyed nets taken up"

global_route -end_incremental
detailed_route -output_drc $stage_out.drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [route_violations $stage_out.drc.rpt]
for {set call 1} {$call <= $route_continuations && $violations > 0} {incr call} {
    puts "recover: $violations violations left, routing on"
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
puts [format "recover: after, %d hold buffers, cell area %.1f um2" [llength [hold_buffers $block]] [cell_area $block]]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $stage_out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_out.hold.rpt
