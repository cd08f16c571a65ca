# gatesyn synthesis of one level: gatesyn tools/synth.tcl TOP OUTDIR, run from the repository root

lassign $argv top out
if {$top ni {csc_slice csc_top} || $out eq ""} {
    error "usage: gatesyn tools/synth.tcl csc_slice|csc_top OUTDIR"
}
file mkdir $out
foreach result {synth.v synth.sdc synth_summary.txt} {
    file delete -force $out/$result
}

# Threads
set threads 4
if {[info exists env(SYNTH_THREADS)]} {
    set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# Libraries at the slow corner
# Every Vt named in SYNTH_VT is offered (L, R, SL). SLVT stays out unless asked for, and the share check below
# holds the 25% cap when it is in.
set platform $env(FLOW_HOME)/platforms/asap7
set vts {L R}
if {[info exists env(SYNTH_VT)]} {
    set vts $env(SYNTH_VT)
}
set cell_libs {}
foreach vt $vts {
    lappend cell_libs \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# The macros come last because the first library sets the units (ps, fF).
set macros {fakeram7_128x64 fakeram7_256x32}
read_liberty {*}$cell_libs
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Cells barred
# The platform's thin xp cells, the scan flops, which come with the scan swap in layout, and DFFHQx4, which has no
# scan twin. No clock gates are inferred, so the kit's ICG cells appear only where the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}

# Wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Sources
# Modules come from rtl/ by file name. At the top the slice stays a black box, instantiated eight times and
# hardened on its own.
set packages [lsort [glob -nocomplain rtl/*_pkg.sv]]
# CSC_KIT_TIES: the revision's bits are kit tie cells (rtl/csc_revision.sv).
if {$top eq "csc_top"} {
    read_rtl -top $top -blackbox csc_slice -define CSC_KIT_TIES -library_dir rtl {*}$packages rtl/$top.sv
} else {
    read_rtl -top $top -library_dir rtl {*}$packages rtl/$top.sv
}

# Registers and polarity
# Registers keep their RTL names and polarity, constant and equal ones included, so that the equivalence and RTL
# checks pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints of the functional mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# Clock gates placed by the RTL stay, also those that are always enabled.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# The top's revision tie cells stay, one a bit, so that a metal change can flip a bit.
if {$top eq "csc_top"} {
    set ties [get_cells -quiet -hierarchical -filter "full_name =~ *u_revision*"]
    if {[llength $ties] != 8} {
        error "expected the eight tie cells of the revision, found [llength $ties]"
    }
    set_dont_touch $ties
}

# Inner stages for the equivalence search, only where asked for. They leave the netlist as it is.
if {[info exists env(SYNTH_STAGES)]} {
    synthesize -stages $env(SYNTH_STAGES)
} else {
    synthesize
}

# Reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_timing.txt
report_check_types > $out/synth_electrical.txt

# Summary and SLVT share
set cells [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
set flops [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*"]
set area 0.0
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
}
set count [llength $cells]
set share [expr {$count ? 100.0 * [llength $slvt] / $count : 0.0}]
# The estimate's slack counts the buffers that are left to layout, as the run's own summary does. The timing
# without them shows what the unbuffered high-fanout nets cost.
set estimate 1e30
set report [open $out/synth_estimate.txt]
foreach line [split [read $report] "\n"] {
    if {[regexp {slack (-?[0-9.]+)$} $line -> slack]} {
        set estimate [expr {min($estimate, $slack)}]
    }
}
close $report

set summary [open $out/synth_summary.txt w]
puts $summary "level $top"
puts $summary "cells $count"
puts $summary "flops [llength $flops]"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "slvt_pct [format %.2f $share]"
puts $summary "setup_slack_estimate_ps [format %.1f $estimate]"
puts $summary "setup_slack_unbuffered_ps [format %.1f [worst_slack -max]]"
close $summary

write_netlist $out/synth.v
file copy -force constraints/$top.sdc $out/synth.sdc

# The cap is checked after the netlist is written so that a failing run can still be looked at.
if {$share > 25.0} {
    puts stderr "Error: SLVT cells are [format %.2f $share]% of $top, above the cap of 25%"
    exit 1
}
