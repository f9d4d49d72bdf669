# Synthesis of ldl

set out_dir [lindex $argv 0]
set file_list [lindex $argv 1]
set overrides [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read the slow corner, RVT first so that its units hold
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Read the macros' views last
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Bar cells outside the Vt plan and the scan flow
# Every flop must be a DFFHQN with an SDFH twin for the scan swap, so DFFHQx4 and the other
# unscannable flops are barred, and all sequential cells and clock gates stay RVT.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*_ASAP7_75t_L DFFHQx4* DFFL* DFFASR* DHL* DLL*
    *_ASAP7_75t_SL
    DFFHQN*_ASAP7_75t_L
}
if {[info exists ::env(SYNTH_SLVT)] && $::env(SYNTH_SLVT)} {
    set barred [lsearch -all -inline -not -exact $barred *_ASAP7_75t_SL]
    lappend barred DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set_dont_use $barred

# Read the sources
set sources {}
set includes {}
set list_dir [file dirname $file_list]
foreach line [split [read [open $file_list]] "\n"] {
    regsub {//.*$|#.*$} $line {} line
    foreach word $line {
        if {[string match +incdir+* $word]} {
            lappend includes [string range $word 8 end]
        } else {
            lappend sources $word
        }
    }
}
set rtl_options [list -top ldl]
foreach dir $includes {
    lappend rtl_options -include $dir
}
foreach override $overrides {
    lappend rtl_options -parameter $override
}
read_rtl {*}$rtl_options $sources

# Keep registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep modules apart for counting, optimized across
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/ldl_func.sdc

# Gate the clock of each enable group of four bits or more
# An ICGx4 takes up to 16 flops. Below four bits the gate's own clock pin and latch cost about
# what the flops' clocks save (doc/plan.rst, Clock gating). The block-done slot loads on
# m_axis_tready, which arrives too late in the cycle for a gate clocked ahead of its flops.
set_clock_gating -cells ICGx4_ASAP7_75t_R -min_bits 4 -except {u_egress/eg_blk_done_slot}
synthesize -stages $out_dir/stages

# Write netlists and reports
write_netlist -flat -paths $out_dir/synth.v
write_netlist $out_dir/synth_hier.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record -flat $out_dir/synth_registers.tsv

# Print a summary for make
set results [open $out_dir/synth_results.txt]
set summary [list "wrote $out_dir/synth.v"]
foreach line [split [read $results] "\n"] {
    if {[regexp {^(registers|area) (\S+)} $line -> key value]} {
        lappend summary "$key $value"
    }
}
close $results
puts "synth: [join $summary {, }]"
