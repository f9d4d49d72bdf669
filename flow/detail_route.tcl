# Detailed route

set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# Read the guides of the global route
read_guides [file rootname $stage_in].guide

# Route, and go on from the wires while the count of violations falls
detailed_route -output_drc $stage_out.drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [route_violations $stage_out.drc.rpt]
for {set call 1} {$call <= $route_continuations && $violations > 0} {incr call} {
    puts "route: $violations violations left, routing on"
    detailed_route -output_drc $stage_out.drc.rpt -droute_end_iter $route_iterations -verbose 1
    set left [route_violations $stage_out.drc.rpt]
    if {$left >= $violations} {
        set violations $left
        break
    }
    set violations $left
}
puts "route: $violations violations left"

# Repair antennas and route the repairs
set antennas [check_antennas -report_file $stage_out.antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $stage_out.drc.rpt -droute_end_iter $route_iterations -verbose 1
    set antennas [check_antennas -report_file $stage_out.antenna.rpt]
}
puts "route: $antennas nets break an antenna rule"

write_db $stage_out.odb
write_def $stage_out.def

require_clean_route $stage_out.drc.rpt
