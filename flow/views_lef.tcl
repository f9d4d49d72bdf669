# Abstract of the block

set supply_layer M7
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}

read_db $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)

# Block every layer that the block uses, over the whole die
write_abstract_lef -bloat_occupied_layers $stage_out.lef.new

# Keep the supply pins on the straps and the obstructions on the metal layers, inside the outline
# The rails and the M6 straps end at the die edge too, where the top must not join them, and the
# implant layers need no obstruction. The obstructions are grown past the die, so they are cut back
# to it.
set source [open $stage_out.lef.new]
set lines [split [read $source] "\n"]
close $source
if {![string match "#*" [lindex $lines 0]]} { error "views: the abstract does not begin with a comment line" }
set kept [list "# Pirapora-LDL abstract, written by flow/views_lef.tcl from the final layout"]
set pin ""
set supply 0
set section ""
set keep 1
set supply_shapes {}
foreach line [lrange $lines 1 end] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE { lassign [lrange $words 1 3] width - height }
        PIN { set pin [lindex $words 1]; set supply 0; set section pin }
        USE { if {[lindex $words 1] in {POWER GROUND}} { set supply 1; dict set supply_shapes $pin 0 } }
        OBS { set section obs; set keep 1 }
        END {
            if {[lindex $words 1] eq $pin || ($section eq "obs" && [llength $words] == 1)} {
                set section ""
            }
            set keep 1
        }
        LAYER {
            set layer [lindex $words 1]
            if {$section eq "obs"} {
                set keep [expr {$layer in $blocked_layers}]
            } elseif {$section eq "pin" && $supply} {
                set keep [expr {$layer eq $supply_layer}]
            }
        }
        RECT {
            if {$keep && $section eq "pin" && $supply} { dict incr supply_shapes $pin }
            if {$section eq "obs"} {
                lassign [lrange $words 1 4] x0 y0 x1 y1
                set x0 [expr {max($x0, 0)}]
                set y0 [expr {max($y0, 0)}]
                set x1 [expr {min($x1, $width)}]
                set y1 [expr {min($y1, $height)}]
                set line "[string range $line 0 [string first RECT $line]-1]RECT  $x0 $y0 $x1 $y1 ;"
            }
        }
    }
    if {$keep || [lindex $words 0] ni {LAYER RECT}} { lappend kept $line }
}
dict for {name count} $supply_shapes {
    if {$count == 0} { error "views: supply pin $name has no shape on $supply_layer" }
    puts "views: supply pin $name with $count straps on $supply_layer"
}
if {[dict size $supply_shapes] == 0} { error "views: the abstract has no supply pin" }

set abstract [open $stage_out.lef w]
puts -nonewline $abstract [join $kept "\n"]
close $abstract
file delete $stage_out.lef.new
puts "views: $stage_out.lef"
