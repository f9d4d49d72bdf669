# Timing ECO on the routed design

set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# Time the routed design on its extracted wires
set spef [file rootname $stage_in].spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints $::env(SDC)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: worst setup slack %.1f ps, hold %.1f ps before" $setup $hold]

# Repair what misses, moving only the cells that change
# Unchanged cells are locked through detailed placement and the routes of the nets that the
# repair touched are redone in an incremental route.
if {$setup < 0 || $hold < 0} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set before [$inst getName] [[$inst getMaster] getName] }
    }
    global_route -start_incremental
    if {$setup < 0} { repair_timing -setup -setup_margin $setup_margin }
    if {$hold < 0} { repair_timing -hold -hold_margin $eco_hold_margin }
    set locked {}
    dict for {name master} $before {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_out.drc.rpt -droute_end_iter $route_iterations -verbose 1
    filler_placement $fill_cells
    global_connect
    require_legal_placement
    require_supplies $block
}

write_db $stage_out.odb
write_def $stage_out.def

# Extract the result and report it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_out.spef
foreach corner $corners {
    read_spef -corner $corner $stage_out.spef
}
read_constraints $::env(SDC)
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $stage_out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_out.hold.rpt
