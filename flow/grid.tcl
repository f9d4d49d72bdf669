# Power grid geometry shared by the pin and grid stages

# Give the M6 strap runs south of, across and north of the descriptor band
# Each run is {offset pairs}, with the pitch and offset of the M6 straps.
proc m6_strap_runs {die_height} {
    global descriptor_band m6_strap
    lassign $m6_strap width pitch offset
    set band_low [expr {$die_height / 2 - $descriptor_band / 2}]
    set band_high [expr {$die_height / 2 + $descriptor_band / 2}]
    set south_pairs [expr {int(floor(($band_low - $offset - $pitch / 2 - $width) / $pitch)) + 1}]
    set band_offset [expr {$offset + $pitch * $south_pairs}]
    set north_offset [expr {$offset + $pitch * ceil(($band_high - $offset) / $pitch)}]
    set band_pairs [expr {int(round(($north_offset - $band_offset) / $pitch))}]
    set north_pairs [expr {int(floor(($die_height - $north_offset - $pitch / 2 - $width) / $pitch)) + 1}]
    return [list [list $offset $south_pairs] [list $band_offset $band_pairs] [list $north_offset $north_pairs]]
}

# Give the centres of the narrow straps across the band
proc band_strap_centres {die_height} {
    global m6_strap
    lassign $m6_strap width pitch
    lassign [lindex [m6_strap_runs $die_height] 1] offset pairs
    set centres {}
    for {set strap 0} {$strap < 2 * $pairs} {incr strap} {
        lappend centres [expr {$offset + $strap * $pitch / 2}]
    }
    return $centres
}
