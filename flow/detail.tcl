# Detailed placement

source flow/open.tcl

detailed_placement
improve_placement
optimize_mirroring
check_placement

# Report timing at the slow corner, with ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 400 -format end > $stage_out.setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $stage_out.setup.rpt
report_checks -path_delay max -from [get_ports scan_en] -fields {fanout cap slew} -digits 1 >> $stage_out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_out.hold.rpt

write_db $stage_out.odb
write_def $stage_out.def
