# Repair at the slow corner

source flow/open.tcl
estimate_parasitics -placement

# Buffer the ports and fix slew, load and fanout
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports -inputs -outputs

# Let the port buffers in the lane strip stay at their pins
# The strip is closed to cells outside its group, so detailed placement would push a buffer at
# a south pin out of it, up to 70 um from its pin.
set strip [$block findGroup lane_strip]
set strip_box [lindex [[$block findRegion lane_strip] getBoundaries] 0]
set joined 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$strip_box xMin] && $x < [$strip_box xMax] && $y >= [$strip_box yMin] && $y < [$strip_box yMax]} {
        $strip addInst $inst
        incr joined
    }
}
puts "repair: $joined port buffers join the lane strip at their pins"
repair_design

# Repair setup
repair_timing -setup -setup_margin 0
report_worst_slack -max
report_tns
report_design_area

write_db $stage_out.odb
write_def $stage_out.def
