# Macro placement

source flow/open.tcl

# Find the macros by their cells
proc macros_of {block cell} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set banks [macros_of $block fakeram_256x128]
set stages [macros_of $block fakeram_256x64]
set index [macros_of $block fakeram7_256x32]
if {[llength $banks] != 4 || [llength $stages] != 2 || [llength $index] != 1} {
    error "macros: expected 4 banks, 2 staging and 1 index SRAM"
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
proc size_of {inst dbu} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_of [lindex $banks 0] $dbu] bank_width bank_height
lassign [size_of [lindex $stages 0] $dbu] stage_width stage_height
lassign [size_of $index $dbu] index_width index_height

# Centre the bank wall on a site, or move it east as far as the staging pair needs
set wall_width [expr {4 * $bank_width + 2 * $bank_channel}]
set wall_x [expr {$site_width * round(($die_width - $wall_width) / 2 / $site_width)}]
set stage_pair [expr {2 * $stage_width + $stage_channel}]
if {$wall_x < $stage_pair} {
    set wall_x [expr {$site_width * ceil($stage_pair / $site_width)}]
}
set north [expr {$die_height - $bank_height}]
set placements {}
lappend placements [list [lindex $banks 0] $wall_x $north MY]
lappend placements [list [lindex $banks 1] [expr {$wall_x + $bank_width + $bank_channel}] $north R0]
lappend placements [list [lindex $banks 2] [expr {$wall_x + 2 * $bank_width + $bank_channel}] $north MY]
lappend placements [list [lindex $banks 3] [expr {$wall_x + 3 * $bank_width + 2 * $bank_channel}] $north R0]

# Put the staging pair west of the wall, facing its own channel
set stage_y [expr {$die_height - $stage_height}]
set stage1_x [expr {$wall_x - $stage_width}]
set stage0_x [expr {$stage1_x - $stage_channel - $stage_width}]
lappend placements [list [lindex $stages 0] $stage0_x $stage_y MY]
lappend placements [list [lindex $stages 1] $stage1_x $stage_y R0]

# Stand the index SRAM under the staging pair, against the wall
set index_x [expr {$wall_x - $index_width}]
set index_y [expr {$stage_y - $index_height}]
lappend placements [list $index $index_x $index_y R0]

# Place each macro with a keep-out along its pin edge
# The keep-out is a soft blockage, so that global placement leaves it free and the hold
# buffers of the clock tree stage can still be legalized into it.
foreach placement $placements {
    lassign $placement inst x y orientation
    set name [$inst getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lassign [size_of $inst $dbu] width height
    if {$orientation eq "R0"} {
        set keepout [list [expr {$x - $pin_keepout}] $y $x [expr {$y + $height}]]
    } else {
        set keepout [list [expr {$x + $width}] $y [expr {$x + $width + $pin_keepout}] [expr {$y + $height}]]
    }
    create_blockage -region $keepout -soft
    puts [format "macros: %s %s at %.3f %.3f" $name $orientation $x $y]
}

require_legal_macros $block

write_db $stage_out.odb
write_def $stage_out.def
