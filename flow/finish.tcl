# Fill

set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# Fill every gap in the rows, taps kept
# Plain fillers only, because decap cells placed after routing can break spacing to wires.
filler_placement $fill_cells
global_connect
require_legal_placement
require_supplies $block
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_out.odb
write_def $stage_out.def

# Extract once the database is written, because extraction drops the router's patches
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
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $stage_out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_out.hold.rpt
