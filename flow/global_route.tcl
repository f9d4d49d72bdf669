# Global route

set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# Route with no overflow allowed
# The route stops with an error while any gcell edge is short of tracks, so a congested
# placement never reaches detailed routing.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $stage_out.congestion.rpt
estimate_parasitics -global_routing
read_constraints $::env(SDC)
report_worst_slack -max
report_worst_slack -min

# Repair on the routes, and route the changes again
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_out.congestion.rpt
require_legal_placement
require_supplies $block

# Report the result
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $stage_out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_out.hold.rpt

write_guides $stage_out.guide
write_db $stage_out.odb
write_def $stage_out.def
