# Port slacks of the block or of its timing model

set platform $::env(PLATFORM_DIR)
set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
if {$corner ni {SS FF}} { error "compare: corner $corner is neither SS nor FF" }

# Read the corner's libraries
# The constraints name the driving cell and the SRAM cells, so the model is read beside them too.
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

# Read the final netlist with its wires, or the model in a wrapper of the same ports
if {$side eq "flat"} {
    read_verilog $::env(COMPARE_NETLIST)
    link_design ldl
    read_spef $::env(COMPARE_SPEF)
} elseif {$side eq "model"} {
    read_liberty $::env(COMPARE_MODEL)
    read_verilog $::env(COMPARE_WRAPPER)
    link_design ldl_model_top
} else {
    error "compare: side $side is neither flat nor model"
}

# Read the hand-off constraints of the corner
# The model takes their derates as any cell does, because its clock-to-output arcs carry none.
set ::handoff_corner $corner
read_sdc $::env(COMPARE_SDC)
puts "compare: $side timing at $corner read"

# Read the wire capacitance on a port's net
proc wire_capacitance {name} {
    set scratch $::env(COMPARE_OUT).net
    report_net -digits 3 $name > $scratch
    set handle [open $scratch]
    set text [read $handle]
    close $handle
    file delete $scratch
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "compare: no wire capacitance for $name"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# Write the worst setup and hold slack of each port, for each edge at the port
set out [open $::env(COMPARE_OUT) w]
foreach name [split $::env(COMPARE_PORTS)] {
    set port [get_ports $name]
    if {[llength $port] != 1} { error "compare: no port $name" }
    set direction [get_property $port direction]
    set at [expr {$direction eq "input" ? "from" : "to"}]
    set wire [wire_capacitance $name]
    foreach check {max min} {
        foreach edge {rise fall} {
            set slack ""
            foreach end [find_timing_paths -${edge}_$at $port -path_delay $check -group_path_count 1] {
                set value [get_property $end slack]
                if {$slack eq "" || $value < $slack} { set slack $value }
            }
            if {$slack eq ""} { set slack none }
            puts $out "$name $direction [dict get {max setup min hold} $check] $edge $slack $wire"
        }
    }
}
close $out
puts "compare: $side slacks in $::env(COMPARE_OUT)"
