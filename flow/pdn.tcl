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

# Leave the descriptor band free of M6 straps
# Straps are laid south and north of the band in two runs that keep the same pitch. A strap
# count there counts pairs of VDD and VSS.
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set band_low [expr {$die_height / 2 - $descriptor_band / 2}]
set band_high [expr {$die_height / 2 + $descriptor_band / 2}]
lassign $m6_strap width pitch offset
set south_pairs [expr {int(floor(($band_low - $offset - $pitch / 2 - $width) / $pitch)) + 1}]
set north_offset [expr {$offset + $pitch * ceil(($band_high - $offset) / $pitch)}]
set north_pairs [expr {int(floor(($die_height - $north_offset - $pitch / 2 - $width) / $pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset -number_of_straps $south_pairs
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $north_offset -number_of_straps $north_pairs
lassign $m7_strap width pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset $offset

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
