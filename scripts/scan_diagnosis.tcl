# Scan shift hold diagnosis

proc stop {text} {
    puts "scan diagnosis: FAIL $text"
    exit 1
}
proc note {text} {
    puts "scan diagnosis: $text"
}
set started [clock seconds]

set corners {fast}
set ::clock_tree_built 1
foreach name {STAGE_IN STAGE_OUT SCAN_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "set $name" }
}
foreach name {STAGE_IN SCAN_SPEF} {
    if {![file readable $::env($name)]} { stop "cannot read $::env($name)" }
}
if {![info exists ::env(SCAN_SDC)]} { set ::env(SCAN_SDC) constraints/ldl_shift.sdc }
set ::env(SDC) $::env(SCAN_SDC)
source flow/open.tcl
file mkdir $stage_out
note "read $stage_in in [expr {[clock seconds] - $started}] s"

# Find the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {![llength $flops]} { stop "$stage_in holds no scan flop" }
note "[llength $flops] scan flops"

# Trace each SI back through buffers and inverters to the flop or port that drives it
# Setup repair splits some QN nets with inverter pairs, so an inverter is passed like a buffer
# and the count of them on each path must come out even.
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set launch_of {}
set next_of {}
set buffers_of {}
foreach inst $flops {
    set name [$inst getName]
    set net [[$inst findITerm SI] getNet]
    set buffers {}
    set source ""
    for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
        if {$net eq "NULL"} { stop "the scan path into $name/SI is open" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set source [list port [$bterm getName]] }
        }
        if {$source ne ""} break
        set driver [output_iterm $net]
        if {$driver eq ""} { stop "net [$net getName] on the scan path into $name/SI has no driver" }
        set cell [$driver getInst]
        if {[string match SDFH* [[$cell getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
            set source [list flop [$cell getName]]
        } elseif {[is_buffer $cell]} {
            lappend buffers [$cell getName]
            set net [input_net $cell]
        } else {
            stop "the scan path into $name/SI meets [$cell getName] ([[$cell getMaster] getName])"
        }
    }
    if {$source eq ""} { stop "the scan path into $name/SI runs through more than 64 buffers" }
    set inverters 0
    foreach cell $buffers {
        if {[string match INV* [[[$block findInst $cell] getMaster] getName]]} { incr inverters }
    }
    if {$inverters % 2} { stop "the scan path into $name/SI runs through $inverters inverters" }
    dict set launch_of $name $source
    dict set buffers_of $name $buffers
    if {[dict exists $next_of $source]} { stop "[lindex $source 1] drives two scan inputs" }
    dict set next_of $source $name
}

# Order each chain from its scan_in port
set chains {}
set ordered 0
foreach source [lsort -dictionary [dict keys $next_of]] {
    lassign $source kind port
    if {$kind ne "port"} continue
    if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} { stop "scan flop [dict get $next_of $source] is fed by port $port" }
    set members {}
    set key $source
    while {[dict exists $next_of $key]} {
        set name [dict get $next_of $key]
        lappend members $name
        set key [list flop $name]
        if {[llength $members] > [llength $flops]} { stop "chain $chain loops" }
    }
    dict set chains $chain $members
    incr ordered [llength $members]
}
if {$ordered != [llength $flops]} { stop "[expr {[llength $flops] - $ordered}] scan flops lie on no chain from a scan_in port" }
note "[dict size $chains] chains, [join [lmap {chain members} $chains { llength $members }] {, }] flops"

# Find the clock leaf, gate and port of each flop
# The walk goes up through buffers and inverters, and the nearest clock gate is the flop's own.
# It keeps the driver pins on the way, where the clock paths of two flops part.
set leaf_info {}
proc climb {net} {
    set gate none
    set drivers {}
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list $gate [$bterm getName] [lappend drivers [$bterm getName]]] }
        }
        set driver [output_iterm $net]
        if {$driver eq ""} { stop "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        lappend drivers [$inst getName]/[[$driver getMTerm] getName]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            if {$gate eq "none"} { set gate [$inst getName] }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
            set net [input_net $inst]
        } else {
            stop "clock net [$net getName] is driven by [$inst getName] ($cell)"
        }
        if {$net eq "NULL"} { stop "the clock path above [$inst getName] is open" }
    }
    stop "the clock path above [$net getName] is deeper than 64 cells"
}
foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { stop "[$inst getName]/CLK is open" }
    set leaf [$net getName]
    if {![dict exists $leaf_info $leaf]} {
        set driver [output_iterm $net]
        set leaf_buffer [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}]
        dict set leaf_info $leaf [list $leaf_buffer {*}[climb $net]]
    }
    dict set leaf_of [$inst getName] $leaf
}

# Collect the hold buffers on the scan paths
# A path that splits into other logic shares the buffers at and ahead of the split with it, and
# taking them off moves that logic too. Hold buffers on the scan_en tree are counted apart.
set removed {}
set port_buffers 0
set shared 0
dict for {name buffers} $buffers_of {
    set holds [lsearch -all -inline -glob $buffers hold*]
    if {[lindex [dict get $launch_of $name] 0] eq "port"} { incr port_buffers [llength $holds] }
    lappend removed {*}$holds
    set split 0
    foreach cell $buffers {
        set net [[[$block findInst $cell] findITerm Y] getNet]
        if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]]} { set split 1 }
        if {$split && [string match hold* $cell]} { incr shared }
    }
}
set removed [lsort -unique $removed]
if {![llength $removed]} { stop "no hold buffer lies on a scan path" }
set enable_holds {}
set seen {}
foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set driver [output_iterm $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        set cell [[$driver getInst] getName]
        if {[string match hold* $cell]} { lappend enable_holds $cell }
        set net [input_net [$driver getInst]]
    }
}
note "[llength $removed] hold buffers on the scan paths, $port_buffers behind a scan_in port,\
      $shared at or ahead of a split into other logic; [llength $enable_holds] more on the scan_en tree"

# Time the shift mode on the extracted wires
# The port budgets count from the mean clock arrival, so the constraints are read again once the
# extracted wires are in.
read_spef $::env(SCAN_SPEF)
read_constraints $::env(SCAN_SDC)
note "timed on $::env(SCAN_SPEF) after [expr {[clock seconds] - $started}] s"

# Read the clock arrival of each flop, midway between early and late
# A pin behind an odd count of inverters in the tree carries the rising clock edge as a fall.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]
        && ![regexp {\((\S+) \^\) r ---:--- f ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        stop "cannot parse the clock arrival at $pin: [string trim $text]"
    }
    list $clock $early $late
}
set arrival_of {}
set early_of {}
set late_of {}
set clock_of {}
foreach inst $flops {
    set name [$inst getName]
    lassign [clock_arrival $name/CLK] clock early late
    dict set arrival_of $name [expr {($early + $late) / 2.0}]
    dict set early_of $name $early
    dict set late_of $name $late
    dict set clock_of $name $clock
}

# Find the pessimism that the hold check of a pair gives back, at the last pin that both clock
# paths share
set pessimism {}
proc common_pessimism {launch_leaf capture_leaf} {
    global leaf_info pessimism
    set launch_drivers [lindex [dict get $leaf_info $launch_leaf] 3]
    foreach pin [lindex [dict get $leaf_info $capture_leaf] 3] {
        if {$pin ni $launch_drivers} continue
        if {![dict exists $pessimism $pin]} {
            if {[string first / $pin] < 0} {
                dict set pessimism $pin 0.0
            } else {
                lassign [clock_arrival $pin] clock early late
                dict set pessimism $pin [expr {$late - $early}]
            }
        }
        return [dict get $pessimism $pin]
    }
    return 0.0
}

# Read the hold slack of each scan input
proc hold_slacks {flops} {
    set slacks {}
    foreach inst $flops {
        set name [$inst getName]
        set slack [get_property [get_pins $name/SI] slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { stop "$name/SI has no hold check" }
        dict set slacks $name $slack
    }
    return $slacks
}
set with [hold_slacks $flops]
note "hold slack with the buffers read after [expr {[clock seconds] - $started}] s"

# Take the hold buffers off the scan paths and read again
# The net that joins a removed buffer's ends has no extracted wire and is timed on the router's
# estimate.
remove_buffers {*}$removed
set left [lmap name $removed { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]
if {[llength $left]} { stop "[llength $left] hold buffers stayed in, such as [lindex $left 0]" }
set without [hold_slacks $flops]
note "hold slack without [llength $removed] buffers read after [expr {[clock seconds] - $started}] s"

# Pair the chain neighbours
proc plain {name} { string map {\\ {}} $name }
proc relation {launch capture} {
    global leaf_of leaf_info clock_of
    if {[dict get $clock_of $launch] ne [dict get $clock_of $capture]} { return "other clock" }
    set launch_leaf [dict get $leaf_of $launch]
    set capture_leaf [dict get $leaf_of $capture]
    if {$launch_leaf eq $capture_leaf} { return "same leaf" }
    if {[lindex [dict get $leaf_info $launch_leaf] 1] eq [lindex [dict get $leaf_info $capture_leaf] 1]} {
        return "same gate"
    }
    return "other gate"
}
set rows {}
set handle [open $stage_out/pairs.tsv w]
puts $handle [join {chain position launch capture launch_leaf_buffer capture_leaf_buffer launch_gate capture_gate
    launch_arrival_ps capture_arrival_ps skew_ps hold_buffers hold_with_ps hold_without_ps relation
    launch_leaf_net capture_leaf_net clock_gap_ps buffer_names wire_without} \t]
dict for {chain members} $chains {
    set launch [lindex [dict get $launch_of [lindex $members 0]] 1]
    set position 0
    foreach capture $members {
        incr position
        set holds [lsearch -all -inline -glob [dict get $buffers_of $capture] hold*]
        set capture_leaf [dict get $leaf_of $capture]
        lassign [dict get $leaf_info $capture_leaf] capture_buffer capture_gate
        set capture_arrival [dict get $arrival_of $capture]
        if {$position == 1} {
            set kind "scan_in port"
            set launch_fields [list $launch - - - -]
            set skew -
            set gap -
        } else {
            set kind [relation $launch $capture]
            set launch_leaf [dict get $leaf_of $launch]
            lassign [dict get $leaf_info $launch_leaf] launch_buffer launch_gate
            set launch_arrival [dict get $arrival_of $launch]
            set skew [format %.1f [expr {$capture_arrival - $launch_arrival}]]
            set gap [format %.1f [expr {[dict get $late_of $capture] - [dict get $early_of $launch]
                                        - [common_pessimism $launch_leaf $capture_leaf]}]]
            set launch_fields [list [plain $launch] $launch_buffer [plain $launch_gate] $launch_leaf \
                                   [format %.1f $launch_arrival]]
            set gates [lsort -unique [list $launch_gate $capture_gate]]
            set under [expr {[llength $gates] == 2 ? ("none" in $gates ? "gated and ungated" : "two gates")
                             : ($gates eq "none" ? "both ungated" : "one gate")}]
            lappend rows [list $kind $skew [llength $holds] [dict get $with $capture] [dict get $without $capture] $gap \
                              [dict get $clock_of $capture] $under]
        }
        lassign $launch_fields launch_name launch_buffer launch_gate launch_leaf launch_arrival
        puts $handle [join [list $chain $position $launch_name [plain $capture] $launch_buffer $capture_buffer \
            $launch_gate [plain $capture_gate] $launch_arrival [format %.1f $capture_arrival] $skew [llength $holds] \
            [format %.1f [dict get $with $capture]] [format %.1f [dict get $without $capture]] $kind \
            $launch_leaf $capture_leaf $gap [expr {[llength $holds] ? [join $holds ,] : "-"}] \
            [expr {[llength $holds] ? "estimated" : "extracted"}]] \t]
        set launch $capture
    }
}
close $handle
if {![llength $rows]} { stop "no chain has two flops" }
note "[llength $rows] neighbour pairs written to $stage_out/pairs.tsv"

# Summarize the leaves of each clock
proc percentiles {values} {
    if {![llength $values]} { return [lrepeat 5 -] }
    set sorted [lsort -real $values]
    set last [expr {[llength $sorted] - 1}]
    lmap share {0 0.1 0.5 0.9 1} {
        format %.1f [lindex $sorted [expr {int(round($share * $last))}]]
    }
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set sinks {}
set leaf_clock {}
foreach inst $flops {
    set name [$inst getName]
    dict lappend sinks [dict get $leaf_of $name] [dict get $arrival_of $name]
    dict set leaf_clock [dict get $leaf_of $name] [dict get $clock_of $name]
}
set lines [list "Scan shift diagnosis of $stage_in at FF, wires from $::env(SCAN_SPEF)" ""]
lappend lines [format "%-9s %6s %7s %6s %9s   %-26s %-25s" clock flops leaves gates ungated \
                   "leaf arrival min/mean/max" "spread within a leaf max"]
set handle [open $stage_out/leaves.tsv w]
puts $handle [join {clock leaf_net leaf_buffer gate flops mean_arrival_ps min_arrival_ps max_arrival_ps x_um y_um} \t]
foreach clock [lsort -unique [dict values $clock_of]] {
    set leaves {}
    set gates {}
    set ungated 0
    set flop_count 0
    set widest 0.0
    dict for {leaf arrivals} $sinks {
        if {[dict get $leaf_clock $leaf] ne $clock} continue
        lassign [dict get $leaf_info $leaf] buffer gate
        set leaf_mean [mean $arrivals]
        lappend leaves $leaf_mean
        if {$gate eq "none"} { incr ungated [llength $arrivals] } else { dict set gates $gate 1 }
        incr flop_count [llength $arrivals]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        if {$spread > $widest} { set widest $spread }
        set inst [$block findInst $buffer]
        set place {- -}
        if {$inst ne "NULL"} {
            set place [lmap xy [$inst getLocation] { format %.2f [expr {$xy / double($dbu)}] }]
        }
        puts $handle [join [list $clock $leaf $buffer [plain $gate] [llength $arrivals] [format %.1f $leaf_mean] \
            [format %.1f [tcl::mathfunc::min {*}$arrivals]] [format %.1f [tcl::mathfunc::max {*}$arrivals]] {*}$place] \t]
    }
    lappend lines [format "%-9s %6d %7d %6d %9d   %-26s %.1f ps" $clock $flop_count [llength $leaves] [dict size $gates] \
        $ungated [format "%.1f / %.1f / %.1f ps" [tcl::mathfunc::min {*}$leaves] [mean $leaves] [tcl::mathfunc::max {*}$leaves]] \
        $widest]
}
close $handle

# Summarize the pairs by relation
# An arrival is midway between early and late, and the skew is the capture arrival less the
# launch one. The clock gap is what the hold check sees of the clocks: capture late less launch
# early less the pessimism given back. The hold slack with no gap is the path's own margin.
lappend lines "" "Chain neighbour pairs at FF (skew and gap in ps, hold slack of the SI path without its hold buffers in ps)" ""
lappend lines [format "%-22s %6s %7s   %-34s %8s   %-34s %6s %6s" relation pairs buffers \
                   "skew min/p10/p50/p90/max" "gap p50" "without min/p10/p50/p90/max" "<0 ps" "<7 ps"]
set labels [dict create "same leaf" "same leaf" "same gate" "same gate, other leaf" "other gate" "other gate" \
                "other clock" "other clock" all "all pairs"]
foreach kind [dict keys $labels] {
    foreach subset {all buffered} {
        set chosen [lmap row $rows {
            lassign $row relation skew holds
            if {$kind ne "all" && $relation ne $kind} continue
            if {$subset eq "buffered" && !$holds} continue
            set row
        }]
        if {![llength $chosen] && $subset eq "all" && $kind eq "other clock"} break
        set skews [lmap row $chosen { lindex $row 1 }]
        set gaps [lmap row $chosen { lindex $row 5 }]
        set slacks [lmap row $chosen { lindex $row 4 }]
        set holds [tcl::mathop::+ 0 {*}[lmap row $chosen { lindex $row 2 }]]
        set miss [llength [lmap slack $slacks { expr {$slack < 0 ? 1 : [continue]} }]]
        set narrow [llength [lmap slack $slacks { expr {$slack < 7 ? 1 : [continue]} }]]
        set label [expr {$subset eq "buffered" ? "  buffered" : [dict get $labels $kind]}]
        lappend lines [format "%-22s %6d %7d   %-34s %8s   %-34s %6d %6d" $label [llength $chosen] $holds \
            [join [percentiles $skews] /] [lindex [percentiles $gaps] 2] [join [percentiles $slacks] /] $miss $narrow]
    }
}

# Split the pairs that part above a leaf by their gates
set parts {}
foreach row $rows {
    lassign $row kind skew holds
    if {$kind ni {"same gate" "other gate"}} continue
    set part "[lindex $row 0], [lindex $row 7]"
    dict incr parts $part
    if {$holds} { dict incr parts "$part buffered" }
}
lappend lines "" "Pairs on two leaves, by their gates:"
foreach part [lsort [dict keys $parts]] {
    if {[string match "* buffered" $part]} continue
    set buffered [expr {[dict exists $parts "$part buffered"] ? [dict get $parts "$part buffered"] : 0}]
    lappend lines [format "  %-30s %6d pairs, %4d buffered" $part [dict get $parts $part] $buffered]
}

# Count the leaf and gate changes along the chains against a chain order by leaf
# Ordered by leaf and cut into chains, a clock's flops change leaf at most once a leaf and gate
# at most once a gate group, the ungated flops counting as one group.
lappend lines ""
foreach clock [lsort -unique [dict values $clock_of]] {
    set hops [lmap row $rows { expr {[lindex $row 6] eq $clock ? $row : [continue]} }]
    set leaf_changes [llength [lmap row $hops { expr {[lindex $row 0] ne "same leaf" ? 1 : [continue]} }]]
    set gate_changes [llength [lmap row $hops { expr {[lindex $row 0] eq "other gate" ? 1 : [continue]} }]]
    set leaves [llength [lmap {leaf owner} $leaf_clock { expr {$owner eq $clock ? $leaf : [continue]} }]]
    set groups [lsort -unique [lmap {leaf owner} $leaf_clock {
        expr {$owner eq $clock ? [lindex [dict get $leaf_info $leaf] 1] : [continue]}
    }]]
    lappend lines "$clock: of [llength $hops] chain hops $leaf_changes change leaf and $gate_changes change gate,\
                   against at most [expr {$leaves - 1}] and [expr {[llength $groups] - 1}] in an order by leaf"
}

# Summarize the pairs by skew
lappend lines "" [format "%-16s %6s %8s %7s %9s %13s %13s %6s %6s" "skew, ps" pairs buffered buffers \
                      "gap p50" "without p50" "no gap p50" "<0 ps" "<7 ps"]
set edges {-1e9 -20 -10 -5 5 10 20 30 1e9}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set chosen [lmap row $rows {
        set skew [lindex $row 1]
        expr {$skew >= $low && $skew < $high ? $row : [continue]}
    }]
    if {![llength $chosen]} continue
    set label [expr {$low < -1e8 ? "below $high" : ($high > 1e8 ? "$low and above" : "$low to $high")}]
    set gaps [lmap row $chosen { lindex $row 5 }]
    set slacks [lmap row $chosen { lindex $row 4 }]
    set own [lmap row $chosen { expr {[lindex $row 4] + [lindex $row 5]} }]
    lappend lines [format "%-16s %6d %8d %7d %9s %13s %13s %6d %6d" $label [llength $chosen] \
        [llength [lmap row $chosen { expr {[lindex $row 2] ? 1 : [continue]} }]] \
        [tcl::mathop::+ 0 {*}[lmap row $chosen { lindex $row 2 }]] \
        [lindex [percentiles $gaps] 2] [lindex [percentiles $slacks] 2] [lindex [percentiles $own] 2] \
        [llength [lmap slack $slacks { expr {$slack < 0 ? 1 : [continue]} }]] \
        [llength [lmap slack $slacks { expr {$slack < 7 ? 1 : [continue]} }]]]
}

set with_buffered [lmap row $rows { expr {[lindex $row 2] ? [lindex $row 3] : [continue]} }]
lappend lines "" "Hold slack with the buffers on the buffered pairs, min/p10/p50/p90/max: [join [percentiles $with_buffered] /] ps"
lappend lines "Hold buffers: [llength $removed] on SI paths ($port_buffers behind a scan_in port, $shared at or ahead of\
               a split into other logic), [llength $enable_holds] on the scan_en tree"
lappend lines "Without buffers each joined net is timed on the router's estimate, since it has no extracted wire."
set text [join $lines \n]
puts $text
set handle [open $stage_out/summary.txt w]
puts $handle $text
close $handle
note "done in [expr {[clock seconds] - $started}] s"
