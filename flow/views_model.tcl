# Timing model of one corner

# Load this corner alone, because with several loaded the fast model takes the slow clock-to-output.
set corners [list $::env(VIEWS_CORNER)]
set corner_name [dict get {slow SS typical TT fast FF} [lindex $corners 0]]
set ::handoff_corner $corner_name
source flow/open.tcl
read_spef $::env(VIEWS_SPEF)

# Time the layout as the sign-off timer does
if {[info exists ::env(VIEWS_TIMER)] && $::env(VIEWS_TIMER) ne ""} {
    source $::env(VIEWS_TIMER)
}

# Write the model
set library ldl_[string tolower $corner_name]
write_timing_model -library_name $library -cell_name ldl $stage_out.lib.new

# Name the generator in place of the writer's own first line
set source [open $stage_out.lib.new]
set text [read $source]
close $source
if {![string match "/\\**\\*/" [lindex [split $text "\n"] 0]]} { error "views: the model does not begin with a comment line" }
set text [string range $text [expr {[string first "\n" $text] + 1}] end]
set model [open $stage_out.lib w]
puts -nonewline $model "/* Pirapora-LDL timing model at $corner_name in the functional mode, written by flow/views_model.tcl from the final layout */\n"
puts -nonewline $model $text
close $model
file delete $stage_out.lib.new
puts "views: $stage_out.lib, library $library"
