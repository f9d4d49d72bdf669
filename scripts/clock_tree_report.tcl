# Clock tree report

set platform $::env(PLATFORM_DIR)
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set clocks {clk_core clk_cfg}
set listed 20

proc stop {text} {
    puts "clock tree: FAIL $text"
    exit 1
}

set corner [string toupper [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "TT"}]]
if {$corner ni {SS TT FF}} { stop "corner $corner is none of SS, TT and FF" }
if {![info exists ::env(CLOCK_SDC)] || ![file readable $::env(CLOCK_SDC)]} { stop "set CLOCK_SDC to a readable SDC" }
set sdc $::env(CLOCK_SDC)
set mode [file rootname [file tail $sdc]]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
# Limit of the slew at the clock pin of each register, clock gate and macro, in the library's
# time unit; none is checked where it is unset.
set pin_limit [expr {[info exists ::env(CLOCK_PIN_LIMIT)] ? $::env(CLOCK_PIN_LIMIT) : ""}]
if {$pin_limit ne "" && ![string is double -strict $pin_limit]} { stop "CLOCK_PIN_LIMIT $pin_limit is no number" }
# The register, gate or macro that CLOCK_PLANT names gets its clock pin moved onto a spare tie net
# in memory, so that the run must fail.
set plant [expr {[info exists ::env(CLOCK_PLANT)] ? $::env(CLOCK_PLANT) : ""}]

# Read the corner's libraries
# The SRAM macros have a typical view only, which serves every corner.
foreach vt {RVT LVT SLVT} {
    foreach lib [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout, or the netlist where the tool reads no DEF
if {[info commands read_def] ne ""} {
    if {![info exists ::env(CLOCK_DEF)] || ![file readable $::env(CLOCK_DEF)]} { stop "set CLOCK_DEF to a readable DEF" }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $::env(CLOCK_DEF)
    set source $::env(CLOCK_DEF)
} else {
    if {![info exists ::env(CLOCK_NETLIST)] || ![file readable $::env(CLOCK_NETLIST)]} { stop "set CLOCK_NETLIST to a readable netlist" }
    read_verilog $::env(CLOCK_NETLIST)
    link_design ldl
    set source $::env(CLOCK_NETLIST)
}

# Plant a tied clock pin
set planted ""
if {$plant ne ""} {
    if {[info commands read_def] eq ""} { stop "CLOCK_PLANT needs the layout" }
    set cell [get_cells -quiet $plant]
    if {[llength $cell] != 1} { stop "CLOCK_PLANT names no instance $plant" }
    set inst [sta::sta_to_db_inst $cell]
    set iterm [$inst findITerm [expr {[get_property $cell ref_name] in $macros ? "clk" : "CLK"}]]
    if {$iterm eq "NULL"} { stop "CLOCK_PLANT $plant has no clock pin" }
    set tie_nets [lsort [lmap net [[ord::get_db_block] getNets] {
        expr {[string match spare_c*_tie_net_* [$net getName]] ? [$net getName] : [continue]}
    }]]
    if {![llength $tie_nets]} { stop "no spare tie net to plant $plant on" }
    $iterm disconnect
    $iterm connect [[ord::get_db_block] findNet [lindex $tie_nets 0]]
    set planted "planted:  $plant clock pin moved onto [lindex $tie_nets 0]"
}

# Read the constraints, keeping every clock-path slew limit they set
# Clocks are propagated once ::clock_tree_built is set, which CLOCK_IDEAL=1 leaves out for a design
# that has no tree yet.
set ideal [expr {[info exists ::env(CLOCK_IDEAL)] && $::env(CLOCK_IDEAL) == 1}]
if {!$ideal} { set ::clock_tree_built 1 }
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set clock_path [expr {"-clock_path" in $args}]
    set plain [lsearch -all -inline -not -glob $args -*]
    if {$clock_path && [llength $plain] == 2} {
        lassign $plain value objects
        foreach clock [get_clocks -quiet $objects] {
            set name [get_name $clock]
            if {![dict exists $::clock_limits $name] || $value < [dict get $::clock_limits $name]} {
                dict set ::clock_limits $name $value
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $sdc
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition

# Annotate the wires
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set wires "parasitics from $::env(CLOCK_SPEF)"
} elseif {[info commands estimate_parasitics] ne ""} {
    source $platform/setRC.tcl
    set routed 0
    set clock_net [[ord::get_db_block] findNet clk_core]
    if {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"} { set routed 1 }
    if {$routed} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set wires "parasitics extracted from the routed wires"
    } else {
        estimate_parasitics -placement
        set wires "parasitics estimated from placement"
    }
} else {
    set wires "no parasitics (pin loads only)"
}

set unit_seconds [sta::time_ui_sta 1.0]
set unit [expr {abs($unit_seconds - 1e-12) < 1e-15 ? "ps" : (abs($unit_seconds - 1e-9) < 1e-12 ? "ns" : "units")}]
set clocking [expr {$ideal ? "ideal clocks" : "propagated clocks"}]
set lines [list "clock tree: $source, mode $mode, corner $corner, $clocking, $wires"]
if {$planted ne ""} { lappend lines $planted }

# Print a slack, or a dash where nothing is timed
proc format_slack {slack} {
    if {$slack eq "inf"} { return "-" }
    return [format "%.1f" $slack]
}

# Find the net on a pin, a port's through its term
proc net_of {pin} {
    if {[$pin is_top_level_port]} { return [[$pin term] net] }
    return [$pin net]
}

# Walk a clock from its port through buffers, inverters and gates
# A cell joins the tree when one of its outputs carries the clock; every other load is a leaf.
proc walk {clock} {
    set pins {}
    set leaves {}
    set nodes {}
    set queue {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend pins $source
        lappend queue [net_of $source]
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} continue
            lappend pins $pin
            set cell [get_cells -of_objects $pin]
            set outputs [lmap out [get_pins -of_objects $cell -filter "direction == output"] {
                expr {[sta::is_clock $out] ? $out : [continue]}
            }]
            if {[llength $outputs]} {
                if {![dict exists $nodes [get_full_name $cell]]} {
                    dict set nodes [get_full_name $cell] [get_property $cell ref_name]
                    foreach out $outputs {
                        lappend pins $out
                        lappend queue [net_of $out]
                    }
                }
            } else {
                lappend leaves $pin
            }
        }
    }
    return [list $pins $leaves $nodes]
}

set over_count 0
set reached {}
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} { stop "the SDC defines no clock $clock" }
    lassign [walk $clock] pins leaves nodes
    dict for {cell ref} $nodes {
        if {[string match ICG* $ref]} { dict set reached $cell/CLK 1 }
    }
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]

    # Collect the insertion delay of each register and macro
    set registers [dict create {*}[concat {*}[lmap pin [all_registers -clock $clock -clock_pins] { list [get_full_name $pin] 1 }]]]
    set latencies {}
    set macro_sinks 0
    set other_leaves {}
    foreach pin $leaves {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::macros} {
            incr macro_sinks
        } elseif {![dict exists $registers [get_full_name $pin]]} {
            lappend other_leaves [get_full_name $pin]
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { stop "$clock reaches [get_full_name $pin] with no arrival" }
        lappend latencies [list [expr {$arrival - $rise}] [get_full_name $pin]]
    }
    if {![llength $latencies]} { stop "$clock reaches no register" }
    foreach item $latencies { dict set reached [lindex $item 1] 1 }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap item $latencies { lindex $item 0 }]] / [llength $latencies]}]
    set buffers [llength [lsearch -all -regexp [dict values $nodes] {^(BUF|HB|INV|CKINV)}]]
    set gates [llength [lsearch -all -regexp [dict values $nodes] {^ICG}]]
    lappend lines [format "%-8s %6d sinks (%d macros), %d buffers, %d gates: insertion min %.1f mean %.1f max %.1f %s, skew %.1f %s" \
        $clock [llength $latencies] $macro_sinks $buffers $gates $earliest $mean $latest $unit [expr {$latest - $earliest}] $unit]
    lappend lines "         earliest $earliest_pin, latest $latest_pin"

    # Give each macro's lead on the registers' mean, with the worst slack into and out of it
    set register_latencies {}
    set macro_latencies {}
    foreach item $latencies {
        set cell [get_cells -of_objects [get_pins [lindex $item 1]]]
        if {[get_property $cell ref_name] in $::macros} {
            lappend macro_latencies [list {*}$item $cell]
        } else {
            lappend register_latencies [lindex $item 0]
        }
    }
    set register_mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
    foreach item $macro_latencies {
        lassign $item latency pin_name cell
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set setup_in inf
        set hold_in inf
        foreach pin $inputs {
            if {[get_full_name $pin] eq $pin_name} continue
            foreach {key property} {setup_in slack_max hold_in slack_min} {
                set slack [get_property $pin $property]
                if {[string is double -strict $slack] && $slack < [set $key]} { set $key $slack }
            }
        }
        set setup_out inf
        set hold_out inf
        foreach {key delay} {setup_out max hold_out min} {
            foreach path [find_timing_paths -from $cell -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                if {$slack < [set $key]} { set $key $slack }
            }
        }
        lappend lines [format "         %-16s lead %6.1f %s; into it setup %s hold %s, out of it setup %s hold %s" \
            [get_full_name $cell] [expr {$register_mean - $latency}] $unit \
            [format_slack $setup_in] [format_slack $hold_in] [format_slack $setup_out] [format_slack $hold_out]]
    }
    if {[llength $other_leaves]} {
        lappend lines "         $clock also reaches [llength $other_leaves] pins that are no clock pin of a register, first [lindex $other_leaves 0]"
    }

    # Check the slew at every pin of the tree against the clock-path limit
    set slews {}
    foreach pin $pins {
        if {[catch {get_property $pin slew_max} slew] || $slew eq ""} continue
        lappend slews [list $slew [get_full_name $pin]]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    lassign [lindex $slews 0] worst worst_pin

    # Check the slew at the clock pin of each register, gate and macro against the pin limit
    if {$pin_limit ne ""} {
        set pin_slews [dict create {*}[concat {*}[lmap item $slews { list [lindex $item 1] [lindex $item 0] }]]]
        set clock_pins [lmap item $latencies { lindex $item 1 }]
        dict for {cell ref} $nodes {
            if {[string match ICG* $ref]} { lappend clock_pins $cell/CLK }
        }
        set pin_over {}
        set pin_worst 0.0
        set pin_worst_name ""
        foreach name [lsort -unique $clock_pins] {
            if {![dict exists $pin_slews $name]} { stop "$clock reaches the clock pin $name with no slew" }
            set slew [dict get $pin_slews $name]
            if {$slew > $pin_worst} {
                set pin_worst $slew
                set pin_worst_name $name
            }
            if {$slew > $pin_limit} { lappend pin_over [list $slew $name] }
        }
        set pin_over [lsort -real -decreasing -index 0 $pin_over]
        lappend lines [format "         clock pin slew limit %.1f %s: %d register, gate and macro clock pins, worst %.1f %s at %s, %d over" \
            $pin_limit $unit [llength [lsort -unique $clock_pins]] $pin_worst $unit $pin_worst_name [llength $pin_over]]
        foreach item [lrange $pin_over 0 [expr {$listed - 1}]] {
            lappend lines [format "           %8.1f %s  %s" {*}[linsert $item 1 $unit]]
        }
        incr over_count [llength $pin_over]
    }
    if {![dict exists $clock_limits $clock]} {
        lappend lines [format "         no clock-path slew limit in the SDC, worst slew %.1f %s at %s over %d pins" $worst $unit $worst_pin [llength $slews]]
        continue
    }
    set limit [dict get $clock_limits $clock]
    set over [lmap item $slews { expr {[lindex $item 0] > $limit ? $item : [continue]} }]
    lappend lines [format "         clock-path slew limit %.1f %s: %d pins, worst %.1f %s at %s, %d over" \
        $limit $unit [llength $slews] $worst $unit $worst_pin [llength $over]]
    foreach item [lrange $over 0 [expr {$listed - 1}]] {
        lappend lines [format "           %8.1f %s  %s" {*}[linsert $item 1 $unit]]
    }
    incr over_count [llength $over]
}

# Sort the unclocked clock pins
# Spare flops have their clock pin on a spare tie net: they are counted apart and left out of the
# clock pin limit. Any other register, gate or macro clock pin without a clock fails.
set register_pins [all_registers -clock_pins]
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[string match */CLK [get_full_name $pin]]} { lappend register_pins $pin }
    }
}
set spare_pins {}
set unclocked {}
foreach pin $register_pins {
    set name [get_full_name $pin]
    if {[dict exists $reached $name]} continue
    set net [net_of $pin]
    set net_name [expr {$net in {"" NULL} ? "no net" : [get_full_name $net]}]
    if {[regexp {^spare_c[0-9]+_} $name] && [string match spare_c*_tie_net_* $net_name]} {
        lappend spare_pins $name
    } else {
        lappend unclocked [list $name $net_name]
    }
}
lappend lines [format "spares    %d spare flops without a clock, their clock pins on spare tie nets, left out of the clock pin limit%s" \
    [llength $spare_pins] [expr {[llength $spare_pins] ? ", first [lindex [lsort $spare_pins] 0]" : ""}]]
lappend lines [format "unclocked %d other register, gate and macro clock pins without a clock, of %d" \
    [llength $unclocked] [expr {[llength $register_pins] - [llength $spare_pins]}]]
foreach item [lrange [lsort -index 0 $unclocked] 0 [expr {$listed - 1}]] {
    lappend lines [format "           %s on %s" {*}$item]
}
set failures [expr {$over_count + [llength $unclocked]}]

# Report
if {$failures} {
    lappend lines "clock tree: FAIL, $over_count pins over the clock-path or clock pin slew limit,\
 [llength $unclocked] clock pins without a clock"
} else {
    lappend lines "clock tree: pass"
}
puts [join $lines "\n"]
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set handle [open $report_file w]
    puts $handle [join $lines "\n"]
    close $handle
}
exit [expr {$failures ? 1 : 0}]
