# Clock crossing report

set platform $::env(PLATFORM_DIR)
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set clock_ports {clk_core clk_cfg}

proc stop {text} {
    puts "clock crossing: FAIL $text"
    exit 1
}

foreach name {CROSSING_CORNER CROSSING_DELIVERY CROSSING_DEF CROSSING_SPEF CROSSING_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "set $name" }
}
set corner [string toupper $::env(CROSSING_CORNER)]
if {$corner ni {SS FF}} { stop "corner $corner is neither SS nor FF" }
# As constrained, each clock pin is driven by the constraints' driving cell, with both clocks in
# phase at the cells' inputs. At the pins, the clock ports keep no driving cell, so that both
# clocks rise together at the block's boundary.
set delivery $::env(CROSSING_DELIVERY)
if {$delivery ni {constrained pins}} { stop "delivery $delivery is neither constrained nor pins" }
foreach file [list $::env(CROSSING_DEF) $::env(CROSSING_SPEF) {*}$::env(CROSSING_SDC)] {
    if {![file readable $file]} { stop "cannot read $file" }
}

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

# Read the layout and its wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CROSSING_DEF)

# Keep the driving cell off the clock ports where the clocks are delivered at the pins
set ::clock_tree_built 1
set ::dropped_drivers 0
if {$delivery eq "pins"} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set objects [lindex $args end]
        set kept {}
        foreach port [get_ports -quiet $objects] {
            if {[get_full_name $port] in $::clock_ports} {
                incr ::dropped_drivers
            } else {
                lappend kept $port
            }
        }
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
}
foreach sdc $::env(CROSSING_SDC) {
    read_sdc $sdc
}
if {$delivery eq "pins" && $::dropped_drivers != [llength $clock_ports]} {
    stop "the constraints drive $::dropped_drivers of the [llength $clock_ports] clock ports"
}
read_spef $::env(CROSSING_SPEF)
puts "clock crossing: $::env(CROSSING_DEF), corner $corner, delivery $delivery, parasitics from $::env(CROSSING_SPEF)"
puts "clock crossing: constraints $::env(CROSSING_SDC)"

# Give the worst slack of a group of paths, or a dash where none is timed
proc worst {delay from to} {
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return [list - -] }
    set path [lindex $paths 0]
    list [format "%.1f" [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

# Report where each clock reaches its first cell and the worst paths between the clocks
foreach port $clock_ports {
    set pin [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    if {[llength $pin] != 1} { stop "$port reaches [llength $pin] cell inputs" }
    set arrival [get_property $pin arrival_max_rise]
    puts [format "clock crossing: %-11s %-8s reaches %s at %.1f ps" $delivery $port [get_full_name $pin] $arrival]
}
foreach pair {{clk_cfg clk_core} {clk_core clk_cfg}} {
    lassign $pair from to
    lassign [worst max $from $to] setup setup_end
    lassign [worst min $from $to] hold hold_end
    if {$setup eq "-" || $hold eq "-"} { stop "no path from $from to $to is timed" }
    puts [format "clock crossing: %-11s %-8s to %-8s setup %7s ps (%s), hold %7s ps (%s)" \
              $delivery $from $to $setup $setup_end $hold $hold_end]
}
