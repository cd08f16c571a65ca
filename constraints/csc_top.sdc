# csc_top constraints for the func, bist and shift modes (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func bist shift}} {
    error "SIGNOFF_MODE is $mode, expected func, bist or shift"
}

# Core clock: 1000 ps, or the speed grade's period where the grade's constraints set ::csc_core_period before
# reading this file
set func_period [expr {[info exists ::csc_core_period] ? $::csc_core_period : 1000.0}]
set core_period [expr {$mode eq "shift" ? 10000.0 : $func_period}]
create_clock -name clk -period $core_period [get_ports clk]

# Fabric clock
set fabric_period [expr {$mode eq "shift" ? 10000.0 : 2500.0}]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift holds scan_en and test_mode at 1, so only the chains and the clock gates' test enable are timed.
# Functional and BIST operation hold both at 0.
set scan_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $scan_level [get_ports scan_en]
set_case_analysis $scan_level [get_ports test_mode]

# The SRAM collars inside the slices are switched by each slice's collar_sel flop, which is left free in every
# mode, as the slice's own constraints leave it: its paths to the macro pins are timed at the core clock.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views exist at the typical corner only, so the macros get twice the cells' derate. They are in view
# only when the slices' netlists are timed with the top.
set sram_cells [get_lib_cells -quiet */fakeram7_*]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [concat [all_inputs] [all_outputs]]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# Scan shift puts every port at the tester's 4 ns.
if {$mode eq "shift"} {
    set cpr_in 4000
    set cpr_out 4000
    set fec_out 4000
    set ahb_io 4000
} else {
    set cpr_in [expr {round(0.65 * $func_period)}]
    set cpr_out $cpr_in
    set fec_out [expr {round(0.45 * $func_period)}]
    set ahb_io 1100
}

# CPR interface
set cpr_inputs [get_ports -filter "direction == input" cpr_*]
set cpr_outputs [get_ports -filter "direction == output" cpr_*]
set_input_delay {*}$at_clk -max $cpr_in $cpr_inputs
set_input_delay {*}$at_clk -min 0 $cpr_inputs
set_output_delay {*}$at_clk -max $cpr_out $cpr_outputs
set_output_delay {*}$at_clk -min 0 $cpr_outputs

# FEC interface
set fec_outputs [get_ports fec_*]
set_output_delay {*}$at_clk -max $fec_out $fec_outputs
set_output_delay {*}$at_clk -min 0 $fec_outputs

# AHB-Lite interface
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$at_hclk -max $ahb_io $ahb_inputs
set_input_delay {*}$at_hclk -min 0 $ahb_inputs
set_output_delay {*}$at_hclk -max $ahb_io $ahb_outputs
set_output_delay {*}$at_hclk -min 0 $ahb_outputs

# Scan interface
# In shift the scan ports run at the tester's timing. One top chain runs on hclk and uses the last scan port pair.
if {$mode eq "shift"} {
    set fabric_chain 63
    set core_scan_in {}
    set core_scan_out {}
    for {set chain 0} {$chain < 64} {incr chain} {
        if {$chain != $fabric_chain} {
            lappend core_scan_in scan_in\[$chain\]
            lappend core_scan_out scan_out\[$chain\]
        }
    }
    set_input_delay {*}$at_clk -max 4000 [get_ports $core_scan_in]
    set_input_delay {*}$at_clk -min 0 [get_ports $core_scan_in]
    set_output_delay {*}$at_clk -max 4000 [get_ports $core_scan_out]
    set_output_delay {*}$at_clk -min 0 [get_ports $core_scan_out]
    set_input_delay {*}$at_hclk -max 4000 [get_ports scan_in\[$fabric_chain\]]
    set_input_delay {*}$at_hclk -min 0 [get_ports scan_in\[$fabric_chain\]]
    set_output_delay {*}$at_hclk -max 4000 [get_ports scan_out\[$fabric_chain\]]
    set_output_delay {*}$at_hclk -min 0 [get_ports scan_out\[$fabric_chain\]]
}

# In func and bist the tester holds the scan inputs and ignores the scan outputs, and the specification gives
# these ports no budget. Their paths keep the tester's 4 ns of shift as a bound, with no hold check, because the
# chains end in the north strip while their pins are on the east edge.
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency 4000 -from [get_ports scan_in*]
    set_max_delay -ignore_clock_latency 4000 -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
}

# Resets
# rst_n and hresetn are asserted at any time and reach only reset synchronizers (rst_n also sets the core-reset flag
# in the hclk domain). Their paths are bounded to one core period, with no hold check, so that the reset wiring stays
# short while the synchronizers take the asynchronous edge.
set resets [get_ports {rst_n hresetn}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# Clock crossings
# clk and hclk are asynchronous. Every crossing is a two-flop synchronizer or a holding register that a synchronized
# handshake qualifies, so each path is bounded to one core period, which keeps the bus words within the two cycles
# the synchronizers take, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The address, write-data and read-data words are loaded in the same cycle as the request or acknowledge that
# qualifies them, and that signal passes a two-flop synchronizer and one more register before the word is taken.
# The words therefore have two core periods to settle, and are bounded to that.
set hold_words [get_cells -quiet {u_ahb.hold_address* u_ahb.hold_write* u_ahb.hold_wdata* u_regs.read_data*}]
if {[llength $hold_words]} {
    set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from $hold_words
}

# SRAM setup reserve, where the slices' netlists are timed with the top
# Every functional path into or out of a macro keeps 50 ps of setup slack in reserve for the final SRAM timing, as
# in the slice's own constraints, in bist as well.
if {$mode ne "shift"} {
    set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram7_*"]
    if {[llength $srams]} {
        set_max_delay [expr {$core_period - 50}] -to $srams
        set_max_delay [expr {$core_period - 50}] -from $srams
    }
}
