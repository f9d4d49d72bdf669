# Metal-only ECO
# This stage makes release 1.5.1 on release 1.5's routed layout and runs at commit 4f20154
# (eco/eco.mk); the layout of release 1.6 needs no metal ECO.

set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# Read the edits
# Each line of the ECO file is an action, an instance, a pin, a net, the net that the pin must
# be on before the edit (- for none), and a reason. The file is read whole before any edit, and
# every precondition is checked against the database, so that an ECO written for another layout
# stops here.
set eco_file $::env(ECO_FILE)
set edits {}
set handle [open $eco_file]
set number 0
foreach line [split [read $handle] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] < 6} { error "eco metal: $eco_file:$number has [llength $line] fields, not 6 or more" }
    lassign $line action instance pin net before
    if {$action ni {untie connect revision}} { error "eco metal: $eco_file:$number unknown action $action" }
    lappend edits [list $number $action $instance $pin $net $before [lrange $line 5 end]]
}
close $handle
puts "eco metal: [llength $edits] edits in $eco_file"

proc find_inst {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "eco metal: no instance $name" }
    return $inst
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco metal: no net $name" }
    return $net
}

proc net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return - }
    return [$net getName]
}

# Record the cells and their places before the edits
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Release dont_touch on the cells and nets that the edits name, to be set again after them
set released {}
foreach edit $edits {
    lassign $edit number action instance pin net before
    set insts [expr {$action eq "revision" ? [list $instance.u_tie_high $instance.u_tie_low] : [list $instance]}]
    foreach name $insts {
        set inst [find_inst $name]
        if {[$inst isDoNotTouch]} { lappend released $inst; $inst setDoNotTouch 0 }
        foreach iterm [$inst getITerms] {
            set old [$iterm getNet]
            if {$old ne "NULL" && [$old isDoNotTouch]} { lappend released $old; $old setDoNotTouch 0 }
        }
    }
}

# Apply the edits, each net that changes noted for routing
set touched {}
set used_spares {}
global_route -start_incremental
foreach edit $edits {
    lassign $edit number action instance pin net before reason
    if {$action ne "revision"} { set inst [find_inst $instance] }
    switch $action {
        untie {
            # Free every input of a spare from its tie
            if {![string match spare_* $instance]} { error "eco metal: line $number unties $instance, which is no spare" }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set old [$iterm getNet]
                if {$old eq "NULL" || ![string match spare_*_tie_net_* [$old getName]]} {
                    error "eco metal: line $number: $instance/[[$iterm getMTerm] getName] is not tied"
                }
                $iterm disconnect
                dict set touched [$old getName] 1
            }
            dict set used_spares $instance 1
        }
        connect {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco metal: line $number: $instance has no pin $pin" }
            if {[net_name $iterm] ne $before} {
                error "eco metal: line $number: $instance/$pin is on [net_name $iterm], not $before"
            }
            if {$before ne "-"} {
                dict set touched $before 1
                $iterm disconnect
            }
            set target [$block findNet $net]
            if {$target eq "NULL"} {
                set target [odb::dbNet_create $block $net]
                puts "eco metal: new net $net"
            }
            $iterm connect $target
            dict set touched $net 1
        }
        revision {
            # Move a revision bit's net from one tie of its pair to the other
            lassign [split $pin :] from_pin to_pin
            set from [[find_inst $instance.u_tie_$from_pin] findITerm [expr {$from_pin eq "high" ? "H" : "L"}]]
            set to [[find_inst $instance.u_tie_$to_pin] findITerm [expr {$to_pin eq "high" ? "H" : "L"}]]
            if {[net_name $from] ne $net} { error "eco metal: line $number: the $from_pin tie of $instance drives [net_name $from], not $net" }
            # The open net of the unused tie goes over to the tie that the bit leaves
            set bit_net [find_net $net]
            set open_net [$to getNet]
            if {$open_net ne "NULL" && ([llength [$open_net getITerms]] != 1 || [llength [$open_net getBTerms]] != 0)} {
                error "eco metal: line $number: the $to_pin tie of $instance drives loads"
            }
            $from disconnect
            if {$open_net ne "NULL"} {
                $to disconnect
                $from connect $open_net
                dict set touched [$open_net getName] 1
            }
            $to connect $bit_net
            dict set touched $net 1
        }
    }
    puts "eco metal: line $number $action $instance $pin $net: $reason"
}

foreach object $released {
    $object setDoNotTouch 1
}

# Check that no cell was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} { incr changed; puts "eco metal: new cell $name"; continue }
    if {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed
        puts "eco metal: cell $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $places] || $changed > 0} { error "eco metal: the edits changed cells" }

# Route the changed nets again
# Only the nets whose pins changed lose their wires; the router then lays them in the gaps
# that the other nets leave.
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
set_routing_layers -signal $eco_metal_layers
global_route -end_incremental
detailed_route -output_drc $stage_out.drc.rpt -droute_end_iter $route_iterations -verbose 1
require_clean_route $stage_out.drc.rpt
puts "eco metal: [dict size $used_spares] spares used, $rerouted nets routed again: [lsort [dict keys $touched]]"

# Write the used spares for the reports
set handle [open $stage_out.spares.txt w]
foreach name [lsort [dict keys $used_spares]] { puts $handle $name }
close $handle

global_connect
require_supplies $block
write_db $stage_out.odb
write_def $stage_out.def

# Time the changed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_out.spef
foreach corner $corners {
    read_spef -corner $corner $stage_out.spef
}
read_constraints $::env(SDC)
report_worst_slack -max
report_worst_slack -min
report_tns

# Report the paths through the changed nets, ties aside
set signal_nets {}
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL" && ![string match spare_*_tie_net_* $name]} { lappend signal_nets $name }
}
report_checks -path_delay max -through [get_nets $signal_nets] -group_path_count 5 -fields {fanout cap slew} -digits 1 > $stage_out.setup.rpt
report_checks -path_delay min -through [get_nets $signal_nets] -group_path_count 5 -digits 1 > $stage_out.hold.rpt
