# Floorplan

source flow/open.tcl

# The outline is fixed at RTL freeze (doc/plan.rst, Floorplan), so that a later netlist
# change cannot move it. It is given in rows and sites, and checked against the cell and
# macro area that it must hold.
set width [expr {$outline_sites * $site_width}]
set height [expr {$outline_rows * $row_height}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set fill [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um (%d rows of %d sites), utilization %.1f%%" \
          $cell_area $macro_area $width $height $outline_rows $outline_sites [expr {100 * $fill}]]
if {$fill > $utilization_max} {
    error [format "floorplan: utilization %.1f%% is over %.1f%% in the frozen outline" \
               [expr {100 * $fill}] [expr {100 * $utilization_max}]]
}
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

write_db $stage_out.odb
write_def $stage_out.def
