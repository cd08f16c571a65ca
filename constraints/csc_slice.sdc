# csc_slice constraints for the func, bist and shift modes (ps, fF)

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

# Core clock
# 1000 ps, or the speed grade's period where the grade's constraints set ::csc_core_period before reading this file
set func_period [expr {[info exists ::csc_core_period] ? $::csc_core_period : 1000.0}]
set period [expr {$mode eq "shift" ? 10000.0 : $func_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift holds scan_en and test_mode at 1, so only the chains and the clock gates' test enable are timed.
# Functional and BIST operation hold both at 0.
set scan_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $scan_level [get_ports scan_en]
set_case_analysis $scan_level [get_ports test_mode]

# The SRAM collars are switched by collar_sel in u_bist, the slice's registered copy of bist_enable. It switches
# at speed at the start and the end of each BIST run, one cycle before the macros take the collar's or the
# function's first command, so it is left free in every mode: its paths to the macro pins are timed at the core
# clock, with the SRAM reserve below, in func and bist.

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views exist at the typical corner only, so the macros get twice the cells' derate.
set sram_views [get_lib_cells */fakeram7_*]
set_timing_derate -early -cell_delay 0.90 $sram_views
set_timing_derate -late -cell_delay 1.10 $sram_views

# Port drive and load
# The slice's timing views are written without the driving cells, since the top's own drivers take their place.
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [concat [all_inputs] [all_outputs]]

# Port budgets count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# Spine interface
# Every symbol, phase and flag input is launched by a spine register of the slice's own row one cycle before the
# slice captures it, and every result and feedback output is captured by one. The spine side of such a path is a
# DFFHQNx1 clock-to-output (about 95 ps at SS) and at most 35 um of spine wire with one buffer (about 60 ps). The
# slice side is a buffer and the setup of its port register (about 70 ps). Of the 970 ps left after uncertainty,
# the spine gets 400 ps, over twice its estimate, and the slice keeps 570 ps. A speed grade scales both with its
# period (364 ps at 909 ps).
set spine_budget [expr {round(0.4 * $func_period)}]
set spine_inputs [get_ports {in_*}]
set spine_outputs [get_ports {out_* fb_*}]
set_input_delay {*}$at_clk -max $spine_budget $spine_inputs
set_input_delay {*}$at_clk -min 0 $spine_inputs
set_output_delay {*}$at_clk -max $spine_budget $spine_outputs
set_output_delay {*}$at_clk -min 0 $spine_outputs

# Configuration, reset and BIST interface
# These ports are wired to one register for all slices: the configuration registers and the last reset stage in
# the south strip, and the BIST controller's command and report stages at mid-spine, up to 800 um away. Repeated
# every 100 um, such a wire takes about 400 ps after a 95 ps clock-to-output, so the top gets 700 ps and the slice
# keeps 270 ps for its port register or its report register's clock-to-output. A speed grade scales the top's
# share with its period (636 ps at 909 ps).
set remote_budget [expr {round(0.7 * $func_period)}]
set remote_inputs [get_ports {cfg_* rst_n bist_enable bist_write bist_read bist_addr* bist_polarity bist_background}]
set remote_outputs [get_ports bist_fail_*]
set_input_delay {*}$at_clk -max $remote_budget $remote_inputs
set_input_delay {*}$at_clk -min 0 $remote_inputs
set_output_delay {*}$at_clk -max $remote_budget $remote_outputs
set_output_delay {*}$at_clk -min 0 $remote_outputs

# Scan interface
# In shift the top's scan ports take 4 ns from the tester, and the top adds up to 200 ps of wire from the east
# edge to the slice's pins.
if {$mode eq "shift"} {
    set_input_delay {*}$at_clk -max 4200 [get_ports scan_in*]
    set_input_delay {*}$at_clk -min 0 [get_ports scan_in*]
    set_output_delay {*}$at_clk -max 4200 [get_ports scan_out*]
    set_output_delay {*}$at_clk -min 0 [get_ports scan_out*]
}

# In func and bist the tester holds the scan inputs and ignores the scan outputs. Their paths are bounded to half
# a core period, so that the top's wire and the slice's fit the top's bound of one period together, with no hold
# check.
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency [expr {$period / 2}] -from [get_ports scan_in*]
    set_max_delay -ignore_clock_latency [expr {$period / 2}] -to [get_ports scan_out*]
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
}

# SRAM setup reserve
# Every functional path into or out of a macro keeps 50 ps of setup slack in reserve for the final SRAM timing.
# A set_max_delay of the period less 50 ps still counts clock latency, uncertainty and the pin's setup, so it is
# the ordinary check moved 50 ps earlier. Extra uncertainty on the pins would miss the read paths, whose capture
# registers are not the macros, and synthesis would take it for every clock. The at-speed BIST drives the same
# pins through the collars, so the reserve holds in bist too.
if {$mode ne "shift"} {
    set srams [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
    set_max_delay [expr {$period - 50}] -to $srams
    set_max_delay [expr {$period - 50}] -from $srams
}
