# Trial global route of a placed or routed design

source flow/open.tcl

# Take up the signal wires of a routed design in this session, so that every net is routed
# from scratch and two layouts are compared by the same measure. The database is not written.
set taken 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
    }
}
puts "congestion: wires of $taken nets taken up"

# Route once with congestion allowed, to map it
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $stage_out.congestion.rpt
