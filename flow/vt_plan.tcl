# Vt plan

source flow/open.tcl
set db [ord::get_db]

# Read which units may keep LVT
set rvt_prefixes {}
set table [open $::env(UNITS)]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] prefix plan unit
    if {$plan eq "rvt"} { lappend rvt_prefixes $prefix }
}
close $table

# Put the units off the critical list back on RVT
# Synthesis mixes every Vt it is given, so the LVT cells that it chose in these units are
# swapped to their RVT twins here, and repair may lower them again where timing needs it.
set swapped 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $cell]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $rvt_prefixes {
        if {[string first $prefix $name] == 0} {
            $inst swapMaster [$db findMaster [string range $cell 0 end-1]R]
            incr swapped
            break
        }
    }
}
puts "vt plan: $swapped LVT cells of units off the critical list now RVT"

write_db $stage_out.odb
write_def $stage_out.def
