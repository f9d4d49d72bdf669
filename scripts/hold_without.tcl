# Hold at one endpoint with and without given hold buffers, at the fast corner of one mode
#
# Reads a routed stage database and its extracted wires, reports the worst hold path into the
# endpoint, takes the buffers off and reports it again. The net that joins their ends has no
# extracted wire and is timed on the router's estimate. Environment: STAGE_IN (database),
# HOLD_SPEF, HOLD_SDC (the mode's constraint files, in order), HOLD_ENDPOINT (a pin),
# HOLD_BUFFERS (instance names), HOLD_MODE (a label).

set corners {fast}
set ::clock_tree_built 1
set ::env(SDC) [lindex $::env(HOLD_SDC) 0]
source flow/open.tcl
# The port budgets count from the mean clock arrival, so the constraints are read again once the
# extracted wires are in
read_spef $::env(HOLD_SPEF)
foreach sdc $::env(HOLD_SDC) {
    read_constraints $sdc
}

set endpoint [get_pins $::env(HOLD_ENDPOINT)]
if {[llength $endpoint] != 1} { error "hold_without: no pin $::env(HOLD_ENDPOINT)" }
proc endpoint_hold {label} {
    global endpoint
    set paths [find_timing_paths -to $endpoint -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} { error "hold_without: no hold path into $::env(HOLD_ENDPOINT)" }
    set path [lindex $paths 0]
    puts [format "hold_without: %s, %s, %s: hold slack %.1f ps from %s" $::env(HOLD_MODE) $label \
              $::env(HOLD_ENDPOINT) [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    report_checks -to $endpoint -path_delay min -digits 1 -fields {cap slew}
}
endpoint_hold "with the buffers"
foreach name $::env(HOLD_BUFFERS) {
    if {[$block findInst $name] eq "NULL"} { error "hold_without: no instance $name" }
}
remove_buffers {*}$::env(HOLD_BUFFERS)
endpoint_hold "without [llength $::env(HOLD_BUFFERS)] buffers"
