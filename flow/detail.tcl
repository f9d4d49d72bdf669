# Detailed placement

source flow/open.tcl

detailed_placement

# Hold the port buffers at their pins while the placement is improved
# A buffer between a pin and its driver moves along the line at no cost in wire length, and
# improvement had taken desc_out buffers up to 42 um from their pins.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers $inst }
    }
}
foreach inst $port_buffers { $inst setPlacementStatus FIRM }
improve_placement
optimize_mirroring
foreach inst $port_buffers { $inst setPlacementStatus PLACED }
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
