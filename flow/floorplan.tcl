# Floorplan

source flow/open.tcl

# Measure the cells and macros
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

# Size the outline on whole rows and sites
# Rows come in eights, so that the height is a multiple of the M4 pitch as well and a macro
# flush with the north edge keeps its pins on tracks.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {8 * round(sqrt($core_area / $aspect) / $row_height / 8)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $height / $site_width)}]
set width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um (%d rows of %d sites)" \
          $cell_area $macro_area $width $height $rows $sites]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

write_db $stage_out.odb
write_def $stage_out.def
