# Scan swap

source flow/open.tcl
set db [ord::get_db]

# Trace a pin back over buffers and inverters to the port or cell that drives it
proc driver_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set source ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set source $other }
        }
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [list cell $inst] }
        set net ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return ""
}

# Find the reset synchronizers from their ports
# Their two stages are plain flops that must stay out of the chains, so they are found by
# structure rather than by name: stage one samples a reset port, stage two samples stage one.
set synchronizer {}
foreach port {rst_core_n rst_cfg_n} {
    foreach stage {1 2} {
        set found {}
        foreach inst [$block getInsts] {
            if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
            lassign [driver_of [$inst findITerm D]] kind source
            if {$stage == 1 && $kind eq "port" && $source eq $port} { lappend found $inst }
            if {$stage == 2 && $kind eq "cell" && $source eq [lindex $synchronizer end]} { lappend found $inst }
        }
        if {[llength $found] != 1} {
            error "scan swap: [llength $found] flops at stage $stage behind $port, expected one"
        }
        lappend synchronizer {*}$found
    }
}
puts "scan swap: synchronizer flops [lmap inst $synchronizer { $inst getName }]"

# Replace every other flop by its scan twin in place
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_(ASAP7_75t_[A-Z]+)$} $cell -> flop suffix]} continue
    if {[lsearch -exact $synchronizer $inst] >= 0} continue
    set twin [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_R]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setLocation $x $y
    $scan setOrient $orientation
    $scan setPlacementStatus $status
    incr swapped
}

# Open every clock gate in scan shift
# Synthesis ties the test pin of the gates that it adds low. Each one moves to scan_en, so
# that shift clocks every flop behind a gate, and the tie cell goes once nothing else reads it.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $scan_enable} continue
    if {$net eq "NULL" || [lindex [driver_of $test_pin] 0] ne "cell" ||
        ![string match TIELO* [[[lindex [driver_of $test_pin] 1] getMaster] getName]]} {
        error "scan swap: test pin of [$inst getName] is neither on scan_en nor tied low"
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr opened
}
# The revision cells (rtl/ldl_rev_bit.sv) stay, the unused tie of each pair too.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    if {[string match *.u_rev_bit.u_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}
puts "scan swap: $opened clock gates moved to scan_en"

global_connect
require_supplies $block
puts "scan swap: $swapped flops now scan flops"

write_db $stage_out.odb
write_def $stage_out.def
