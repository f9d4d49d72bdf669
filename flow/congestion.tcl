# Trial global route of the placed design

source flow/open.tcl

# Route once with congestion allowed, to map it before the clock tree
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $stage_out.congestion.rpt
