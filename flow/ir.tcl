# Static drop of the power grid

set corners {typical}
source flow/open.tcl

# Spread the estimated power over the cells
# The timer gives each cell a share at a uniform activity, and the shares are scaled so that
# the cells draw the estimate of doc/plan.rst (Power grid). The macros draw the
# specification's figures.
set_power_activity -global -activity 0.1 -duty 0.5
set cells {}
set timer_total 0.0
foreach inst [get_cells *] {
    set master [$inst liberty_cell]
    if {$master eq "NULL" || [get_full_name $master] in $macro_cells} continue
    set power [lindex [sta::instance_power $inst [sta::cmd_corner]] 3]
    lappend cells [get_full_name $inst] $power
    set timer_total [expr {$timer_total + $power}]
}
set scale [expr {$ir_cell_power_mw * 1e-3 / $timer_total}]
foreach {name power} $cells {
    set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
}
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_power_mw $master]} continue
    set power [dict get $macro_power_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set macro_total [expr {$macro_total + $power}]
}
puts [format "ir: %d cells at %.1f mW (timer %.2f mW at activity 0.1), macros %.1f mW" \
          [expr {[llength $cells] / 2}] $ir_cell_power_mw [expr {$timer_total * 1e3}] $macro_total]

# Feed the grid from every M7 strap, as the block's supply pins, and solve each net
set report [file rootname $stage_out]
set worst 0.0
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    analyze_power_grid -net $net -source_type FULL -voltage_file $report.$net.voltage.csv \
        -error_file $report.$net.errors
    set drop 0.0
    set place {}
    set file [open $report.$net.voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        set here [expr {$net eq "VDD" ? $supply_volts - $voltage : $voltage}]
        if {$here > $drop} {
            set drop $here
            set place "$inst ($x, $y) um"
        }
    }
    close $file
    set percent [expr {100.0 * $drop / $supply_volts}]
    puts [format "ir: %s worst drop %.2f mV (%.2f%%) at %s" $net [expr {$drop * 1e3}] $percent $place]
    set worst [expr {max($worst, $percent)}]
}

# Stop where the estimate leaves less than the margin under the limit
if {$worst > $ir_drop_budget_pct} {
    error [format "ir: worst drop %.2f%% is over the %.2f%% budget of the grid" $worst $ir_drop_budget_pct]
}
puts [format "ir: worst drop %.2f%%, within the %.2f%% budget" $worst $ir_drop_budget_pct]
