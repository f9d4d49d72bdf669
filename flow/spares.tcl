# Spare cells and revision cells
#
# Spare clusters go into the rows after the scan chains are stitched and before repair, so that
# repair and detailed placement work around them (doc/plan.rst, Spare cells and metal-only
# changes). Each cluster holds every kind of spare_mix, placed in a block of rows at its centre,
# with its inputs on tie-low cells of its own and its outputs open. Spares and ties are fixed and
# dont_touch, take no scan, clock or repair, and stay RVT. The clusters are chosen so that every
# standard-cell site lies within spare_reach of a cluster: each new cluster goes where it reaches
# the most sites that none reaches yet.
#
# The revision cells (rtl/ldl_rev_bit.sv) go side by side, each pair in one row, beside the
# read logic that their bits feed, and are fixed and dont_touch too.

source flow/open.tcl

set sites_per_um [expr {1.0 / $site_width}]
set site [expr {round($site_width * $dbu)}]
set height [expr {round($row_height * $dbu)}]

# Blocked boxes: macros with their halos, and placement blockages of either kind
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo_x [expr {round($row_halo_x * $dbu)}]
    set halo_y [expr {round($row_halo_y * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Edges of the lane strip's region
set strip_box [lindex [[$block findRegion lane_strip] getBoundaries] 0]
set strip_edges [list [$strip_box xMin] [$strip_box yMin] [$strip_box xMax] [$strip_box yMax]]

# Free intervals of each row, in sites, with the fixed cells (taps) taken out
# Each row is a list: y, orientation, origin x, and the occupied site ranges.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index 0 $rows]
set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach box $blocked {
    lassign $box x0 y0 x1 y1
    foreach row $rows {
        lassign $row y
        if {$y + $height > $y0 && $y < $y1} { dict lappend occupied $y [list $x0 $x1] }
    }
}

proc is_free {y x0 x1} {
    global occupied rows strip_edges height
    # A run lies wholly inside the lane strip or wholly outside it
    lassign $strip_edges sx0 sy0 sx1 sy1
    if {$y < $sy1 && $y + $height > $sy0} {
        if {$y < $sy0 || $y + $height > $sy1} { return 0 }
        if {($x0 < $sx0 && $x1 > $sx0) || ($x0 < $sx1 && $x1 > $sx1)} { return 0 }
    }
    set inside 0
    foreach row $rows {
        lassign $row row_y orient row_x0 row_x1
        if {$row_y == $y && $x0 >= $row_x0 && $x1 <= $row_x1} { set inside 1; break }
    }
    if {!$inside} { return 0 }
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            lassign $span a b
            if {$x0 < $b && $a < $x1} { return 0 }
        }
    }
    return 1
}

proc row_orient {y} {
    global rows
    foreach row $rows {
        if {[lindex $row 0] == $y} { return [lindex $row 1] }
    }
    error "spares: no row at $y"
}

# Find a free run of sites as wide as the widths given, in one row at or near y, nearest to x
# Returns the left edge and the row, or {} if none lies within the search distance.
proc find_run {x y width search} {
    global rows site height
    set best {}
    set best_cost {}
    set row_ys [lsort -unique -integer [lmap row $rows { lindex $row 0 }]]
    foreach row_y $row_ys {
        if {abs($row_y - $y) > $search} continue
        foreach row $rows {
            lassign $row ry orient rx0 rx1
            if {$ry != $row_y} continue
            # Walk the row's sites outward from x
            set start [expr {$rx0 + (($x - $width / 2 - $rx0) / $site) * $site}]
            for {set step 0} {$step * $site <= $search} {incr step} {
                foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$left < $rx0 || $left + $width > $rx1} continue
                    if {![is_free $row_y $left [expr {$left + $width}]]} continue
                    set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best [list $left $row_y]
                        set best_cost $cost
                    }
                    break
                }
                if {$best_cost ne "" && $step * $site > $best_cost} break
            }
        }
    }
    return $best
}

proc occupy {y x0 x1} {
    global occupied
    dict lappend occupied $y [list $x0 $x1]
}

proc place_fixed {inst x y} {
    global strip_edges block
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lassign $strip_edges sx0 sy0 sx1 sy1
    if {$x >= $sx0 && $x < $sx1 && $y >= $sy0 && $y < $sy1} { [$block findGroup lane_strip] addInst $inst }
    set box [$inst getBBox]
    occupy $y [$box xMin] [$box xMax]
}

# Place a list of cells in rows from y upward, each row filled up to row_width, nearest to x
proc place_block {insts x y row_width} {
    global height
    set rows_of {}
    set current {}
    set filled 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$filled > 0 && $filled + $width > $row_width} {
            lappend rows_of $current
            set current {}
            set filled 0
        }
        lappend current $inst
        incr filled $width
    }
    if {[llength $current] > 0} { lappend rows_of $current }
    set row_y $y
    foreach group $rows_of {
        set width 0
        foreach inst $group { incr width [[$inst getMaster] getWidth] }
        set run [find_run $x $row_y $width [expr {20 * $height}]]
        if {$run eq ""} { error "spares: no free run of [expr {$width / 1000.0}] um near $x $row_y" }
        lassign $run left ry
        foreach inst $group {
            place_fixed $inst $left $ry
            incr left [[$inst getMaster] getWidth]
        }
        set row_y [expr {$ry + $height}]
    }
}

# Revision cells: each pair side by side, beside the logic that its bit feeds
set pairs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*u_rev_bit)\.u_tie_(high|low)$} $name -> pair kind]} continue
    dict lappend pairs $pair $inst
}
if {[dict size $pairs] != 8} { error "spares: [dict size $pairs] revision pairs, not 8" }
set revision_cells {}
foreach pair [lsort -dictionary [dict keys $pairs]] {
    set insts [lsort -command {apply {{a b} {string compare [$b getName] [$a getName]}}} [dict get $pairs $pair]]
    if {[llength $insts] != 2} { error "spares: $pair has [llength $insts] tie cells" }

    # Find the loads of the tie that drives the bit
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr loads
            }
        }
    }
    if {$loads == 0} { error "spares: no tie of $pair drives a load" }

    # Place high then low in one run
    set width 0
    foreach inst $insts { incr width [[$inst getMaster] getWidth] }
    set run [find_run [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] $width [expr {20 * $height}]]
    if {$run eq ""} { error "spares: no run for $pair" }
    lassign $run left ry
    foreach inst $insts {
        place_fixed $inst $left $ry
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
        lappend revision_cells $inst
        incr left [[$inst getMaster] getWidth]
    }
}
puts "spares: [llength $revision_cells] revision cells in pairs beside their loads"

# Sample the standard-cell area: a point every spare_sample um along every fourth row's free runs
set samples [open $stage_out.samples.tsv w]
set step [expr {round($spare_sample * $dbu)}]
set sample_count 0
set first_row [lindex $rows 0 0]
foreach row $rows {
    lassign $row y orient x0 x1
    if {(($y - $first_row) / $height) % 4 != 0} continue
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        if {[is_free $y $x [expr {$x + $site}]]} {
            puts $samples "$x\t[expr {$y + $height / 2}]"
            incr sample_count
        }
    }
}
close $samples
puts "spares: $sample_count sample points in the rows"

# Choose the cluster centres (scripts/spare_cover.py): each new centre reaches the most samples
# that none reaches yet, within spare_reach less the cluster's half extent and the samples' pitch
set reach [expr {$spare_reach - $spare_extent - $spare_sample}]
set centres {}
foreach line [split [string trim [exec python3 scripts/spare_cover.py --samples $stage_out.samples.tsv \
        --reach [expr {round($reach * $dbu)}] --candidate-step [expr {round($spare_candidate_step * $dbu)}]]] "\n"] {
    lappend centres [split $line "\t"]
}
if {[llength $centres] == 0} { error "spares: no cluster centre" }
puts "spares: [llength $centres] clusters reach every sample within $reach um of a centre"

# Build the clusters, west to east and south to north
set centres [lsort -integer -index 1 [lsort -integer -index 0 $centres]]
set spare_count 0
set tie_count 0
set cluster 0
foreach centre $centres {
    lassign $centre cx cy
    set prefix [format "spare_c%02d" $cluster]
    set insts {}
    set kind_index 0
    foreach kind $spare_mix {
        set master [[ord::get_db] findMaster $kind]
        if {$master eq "NULL"} { error "spares: no cell $kind" }
        set short [string tolower [lindex [split $kind _] 0]]
        set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $prefix $short $kind_index]]
        lappend insts $inst
        incr kind_index
    }
    # Tie the inputs, up to spare_tie_fanout pins a tie cell
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pins $iterm }
        }
    }
    set ties {}
    set tie_master [[ord::get_db] findMaster $spare_tie]
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master [format "%s_tie_%d" $prefix [llength $ties]]]
        set net [odb::dbNet_create $block [format "%s_tie_net_%d" $prefix [llength $ties]]]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
        $net setDoNotTouch 1
        lappend ties $tie
    }
    # Ties in the middle of the block, so that their nets stay short
    set half [expr {[llength $insts] / 2}]
    set ordered [concat [lrange $insts 0 [expr {$half - 1}]] $ties [lrange $insts $half end]]
    place_block $ordered $cx [expr {$cy - $height}] [expr {round($spare_row_width * $dbu)}]
    incr spare_count [llength $insts]
    incr tie_count [llength $ties]
    incr cluster
}
global_connect
puts "spares: $cluster clusters, $spare_count spare cells and $tie_count tie cells"

# Write the cluster table for the reports
set table [open $stage_out.clusters.tsv w]
puts $table "cluster\tx_um\ty_um\tcells"
for {set index 0} {$index < $cluster} {incr index} {
    set prefix [format "spare_c%02d" $index]
    set sum_x 0.0
    set sum_y 0.0
    set members 0
    foreach inst [$block getInsts] {
        if {[string first ${prefix}_ [$inst getName]] != 0} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr members
    }
    puts $table [format "%s\t%.2f\t%.2f\t%d" $prefix [expr {$sum_x / $members / $dbu}] [expr {$sum_y / $members / $dbu}] $members]
}
close $table

require_supplies $block
write_db $stage_out.odb
write_def $stage_out.def
