# Power grid

source flow/open.tcl

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, the M7 straps being the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset

# Lay the M6 straps in three runs of one pitch, narrow across the descriptor band
# The band keeps most of its M6 tracks for the descriptor bus, but its M5 straps still need M6
# every pitch, or they hang 43 um from the nearest strap. A strap count counts pairs of VDD and VSS.
source flow/grid.tcl
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
lassign [m6_strap_runs $die_height] south band north
lassign $m6_strap width pitch
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset [lindex $south 0] -number_of_straps [lindex $south 1]
add_pdn_stripe -grid core -layer M6 -width $m6_band_width -pitch $pitch -offset [lindex $band 0] \
    -number_of_straps [lindex $band 1]
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset [lindex $north 0] -number_of_straps [lindex $north 1]
puts "pdn: M6 runs of {offset pairs}: south $south, band $band, north $north"

# Lay each M7 strap over an M5 strap of its net
# The two then meet in a via stack at every M6 strap, so that no M5 current runs along M6.
lassign $m5_strap m5_width m5_pitch m5_offset
lassign $m7_strap width pitch
set spacing [expr {$m5_pitch / 2 - $width}]
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset $m5_offset -spacing $spacing

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand too close for the spacing rule, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Reach the macros' M4 supply pins from the M5 straps above them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
require_supplies $block

write_db $stage_out.odb
write_def $stage_out.def
