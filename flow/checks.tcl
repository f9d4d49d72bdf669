# Stage checks

# Warnings that the kit gives whatever the design
# The fast SIMPLE libraries lack some XNOR and XOR arcs that the slow ones have (STA-1122).
set tolerated_messages {STA-1122}

# Capture what a command prints, and stop the stage on any warning or error in it
proc require_silent {what script} {
    global tolerated_messages
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set printed [utl::teeStringEnd]
    if {$failed} {
        error "$what: $message"
    }
    set faults {}
    foreach line [split $printed "\n"] {
        if {![regexp {^(\[(WARNING|ERROR|CRITICAL)|Warning:|Error:)} $line]} continue
        if {[regexp {\[WARNING ([A-Z]+-[0-9]+)\]} $line -> id] && $id in $tolerated_messages} continue
        lappend faults $line
    }
    if {[llength $faults] > 0} {
        error "$what: [llength $faults] warnings, first [lindex $faults 0]"
    }
}

# Read the constraints with every warning fatal
# The timer only warns when a name in the SDC matches nothing, which would drop the constraint.
proc read_constraints {path} {
    require_silent "read_sdc $path" [list read_sdc $path]
}

# Stop on an unconstrained endpoint
proc require_constrained {} {
    require_silent "unconstrained endpoints" {
        check_setup -unconstrained_endpoints -no_clock -verbose
    }
    puts "check: every endpoint is constrained and every register clocked"
}

# Stop on a macro that is unplaced, outside the core, off the grid, or on another macro
proc require_legal_macros {block} {
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} { error "macro $name is not placed" }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "check: [llength $boxes] macros placed inside the core, on the grid, apart"
}

# Stop on a supply pin that is on no net, or on a net of the wrong kind
proc require_supplies {block} {
    set loose 0
    set first ""
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr loose
                if {$first eq ""} { set first "[$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$loose > 0} { error "$loose supply pins unconnected, such as $first" }
    puts "check: every supply pin is on its net"
}

# Stop on an illegal placement of any cell
proc require_legal_placement {} {
    require_silent "check_placement" { check_placement -verbose }
    puts "check: placement is legal"
}

# Count the violations in the router's report
proc route_violations {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Stop on a route that did not close
proc require_clean_route {report} {
    set violations [route_violations $report]
    if {$violations > 0} {
        error "route: $violations violations left, listed in $report"
    }
    puts "check: the route has no violations"
}
