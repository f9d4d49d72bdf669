# Parasitics and clock arrivals of one corner

set corners [list $::env(VIEWS_CORNER)]
set ::clock_tree_built 1
source flow/open.tcl
set corner_tag [dict get $corner_tags [lindex $corners 0]]

# Extract the routed wires
# The kit's rules hold one RC model, so this corner's parasitics are that model's.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_out.spef
read_spef $stage_out.spef

# Time the layout as the sign-off timer does
if {[info exists ::env(VIEWS_TIMER)] && $::env(VIEWS_TIMER) ne ""} {
    source $::env(VIEWS_TIMER)
}

# Find the register nearest each clock's mean arrival, as the sign-off constraints do
source /opt/signoff/sdc.tcl
set arrivals [open $stage_out.arrival.new w]
puts $arrivals "corner $corner_tag"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lsearch -exact $words -reference_pin] < 0} { error "views: $name reaches no register of the tree" }
    set pin [lindex $words end]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]

    # Read its late and early arrival of the rising edge
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "views: no rising arrival of $name at [get_full_name $pin]"
    }
    set late [expr {$late - $edge}]
    set early [expr {$early - $edge}]
    puts $arrivals [format "%s %s %.3f %.3f" $name [get_full_name $pin] $late $early]
    puts [format "views: %s %s arrives at %s, %.1f ps late and %.1f ps early" \
              $corner_tag $name [get_full_name $pin] $late $early]
}
close $arrivals
file rename -force $stage_out.arrival.new $stage_out.arrival
