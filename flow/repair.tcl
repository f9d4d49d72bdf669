# Repair at the slow corner

source flow/open.tcl
estimate_parasitics -placement

# Buffer the ports and fix slew, load and fanout
buffer_ports -inputs -outputs
repair_design

# Repair setup
repair_timing -setup -setup_margin 0
report_worst_slack -max
report_tns
report_design_area

write_db $stage_out.odb
write_def $stage_out.def
