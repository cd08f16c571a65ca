# Flat timing of csc_top with its eight slices, one constraint mode and one corner a session

set_thread_count $::env(FLAT_THREADS)
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir

foreach lib [concat $::env(FLAT_LIB_FILES) $::env(FLAT_SRAM_LIBS)] {
  read_liberty $lib
}

# Placement estimate of one level
# This step only turns a placed layout into a SPEF file, which then stands in for the extracted one.
if {[info exists ::env(FLAT_ESTIMATE_DEF)]} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLAT_ESTIMATE_DEF)
  source $::env(FLAT_SET_RC)
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
  report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set slice_instances [lmap index {0 1 2 3 4 5 6 7} { string cat u_slice $index }]

# Netlists
# The top refers to csc_slice as a module, so both netlists are read and the hierarchy is kept for read_spef -path.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier csc_top

foreach instance $slice_instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne "csc_slice"} {
    error "$instance is not an instance of csc_slice in the linked design"
  }
}

# Parasitics
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::slice_instances {
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
  }
}

# Constraints of the mode
# With a built tree the port budgets count from the registers' mean clock arrival, which needs the parasitics
# first. The constraints' port loads then come after the SPEF, so the top's file is read once more to time
# the port nets with them.
set ::SIGNOFF_MODE $mode
if {$clocks eq "propagated"} {
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  read_sdc $::env(FLAT_SDC)
  read_parasitics
}
unset ::SIGNOFF_MODE

# Every slice's netlist is in view: one collar select flop in each, so a flattening that hides them is caught here.
set collar_flops [get_cells -quiet -hierarchical {*collar_sel$_*}]
if {$mode ne "shift" && [llength $collar_flops] != [llength $slice_instances]} {
  error "found [llength $collar_flops] collar select flops, expected one in each of the [llength $slice_instances] slices"
}

# Parasitic annotation
# A driver without parasitics fails the run, unless it is a tie cell or drives nothing, as the SPEF files leave
# those out. A slice file read under the wrong path would leave every slice net bare.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report [open $report_dir/annotation.rpt w]
puts $report $annotation
close $report
set bare {}
set section ""
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
    if {$partial} {
      error "$partial drivers have parasitics only in part, see $report_dir/annotation.rpt"
    }
  } elseif {$section eq "unannotated" && [string match " *" $line]} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] <= 1} continue
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_ports $name]]
      if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} continue
    } else {
      error "annotation report names $name, which is no pin or port"
    }
    lappend bare $name
  } else {
    error "annotation report line not understood: $line"
  }
}
if {[llength $bare]} {
  error "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0], see $report_dir/annotation.rpt"
}

# Figures
# A side with no constrained endpoint reports an infinite slack, which counts as a failed run.
set figures {}
set violated 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if {abs($worst) > 1e20} {
    error "no $check path was timed"
  }
  set tns [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  lappend figures [format "%s %.1f ps, TNS %.1f ps, %d failing endpoints" $check $worst $tns $count]
  if {$worst < 0} {
    set violated 1
  }
}

# Worst paths
# Each clock is a path group of its own, so the worst paths of every group are gathered and the worst of
# them all reported.
set paths $::env(FLAT_PATHS)
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
  set file $report_dir/${check}_paths.rpt
  close [open $file w]
  foreach entry [lrange $ranked 0 [expr {$paths - 1}]] {
    set end [lindex $entry 1]
    report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
      -fields {slew cap fanout} -digits 1 >> $file
  }
  report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -1e-6 \
    -format end > $report_dir/${check}_violators.rpt
}
check_setup -verbose > $report_dir/check_setup.rpt

# Clock arrivals of the port registers
# Each register's arrival is midway between its early and late arrival at this corner. The port registers are
# the registers that capture a cpr_ input or launch a cpr_ or fec_ output, and are measured against the mean of
# every clk register, the slices' included. Clock gates and macros are no registers of the tree.
set arrival_max $::env(FLAT_PORT_ARRIVAL_MAX)
set arrival {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [string match fakeram7_* [get_property $cell ref_name]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  dict set arrival [get_full_name $cell] [expr {($late + $early) / 2}]
}
if {![dict size $arrival]} {
  error "no clk register has a clock arrival"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

set port_groups {}
set port_ends {}
foreach port [get_ports -filter "direction == input" cpr_*] {
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    dict set port_groups cpr_inputs [get_full_name [get_cells -of_objects $end]] 1
    lappend port_ends $end
  }
}
foreach port [get_ports -filter "direction == output" {cpr_* fec_*}] {
  lappend port_ends $port
}
foreach {group pattern} {cpr_outputs cpr_* fec_outputs fec_*} {
  foreach port [get_ports -filter "direction == output" $pattern] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      dict set port_groups $group [get_full_name [get_cells -of_objects $start]] 1
    }
  }
}

set own {}
set inside {}
dict for {cell time} $arrival {
  if {[regexp {^u_slice[0-9]+/} $cell]} {
    lappend inside $time
  } else {
    lappend own $time
  }
}
set lines [list [format "clk registers %d, mean arrival %.1f ps; the top's own %d, mean %+.1f ps; the slices' %d,\
  mean %+.1f ps" [dict size $arrival] $mean [llength $own] [expr {[tcl::mathop::+ {*}$own] / [llength $own] - $mean}] \
  [llength $inside] [expr {[tcl::mathop::+ {*}$inside] / [llength $inside] - $mean}]]]
set arrival_failed 0
set port_low 1e9
set port_high -1e9
foreach group {cpr_inputs cpr_outputs fec_outputs} {
  if {![dict exists $port_groups $group]} {
    error "no register found on the $group paths"
  }
  set offsets {}
  foreach cell [dict keys [dict get $port_groups $group]] {
    if {![dict exists $arrival $cell]} {
      error "$cell is on the $group paths but is no clk register"
    }
    lappend offsets [expr {[dict get $arrival $cell] - $mean}]
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set port_low [expr {min($port_low, $low)}]
  set port_high [expr {max($port_high, $high)}]
  set worst [expr {max(abs($low), abs($high))}]
  set verdict [expr {$worst <= $arrival_max ? "within" : "OUTSIDE"}]
  if {$worst > $arrival_max} {
    set arrival_failed 1
  }
  lappend lines [format "%-11s %5d registers, %+.1f to %+.1f ps from the mean, mean %+.1f ps, %s %.0f ps" $group \
    [llength $offsets] $low $high [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] $verdict $arrival_max]
}
# Port path margins
# The CPR and FEC port paths keep FLAT_PORT_SETUP_MIN of setup at the slow corner and FLAT_PORT_HOLD_MIN of
# hold at the fast one, in every mode.
set port_setup 1e30
set port_hold 1e30
foreach end $port_ends {
  foreach {side name} {max port_setup min port_hold} {
    set slack [get_property $end slack_$side]
    if {![string is double -strict $slack]} {
      error "no $side slack at the port path endpoint [get_full_name $end]"
    }
    set $name [expr {min([set $name], $slack)}]
  }
}
if {$corner eq "slow"} {
  set port_check [list setup $port_setup $::env(FLAT_PORT_SETUP_MIN)]
} else {
  set port_check [list hold $port_hold $::env(FLAT_PORT_HOLD_MIN)]
}
lassign $port_check port_side port_slack port_min
set port_margin_failed [expr {$port_slack < $port_min}]
lappend lines [format "port paths  %5d endpoints, setup %.1f ps, hold %.1f ps; %s %s %.0f ps" [llength $port_ends] \
  $port_setup $port_hold $port_side [expr {$port_margin_failed ? "UNDER" : "at least"}] $port_min]

set report [open $report_dir/arrivals.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Summary
set verdict [expr {$violated || $arrival_failed || $port_margin_failed ? "VIOLATED" : "MET"}]
set line [format "%-5s %-4s  %s  %s  port paths %s %.1f ps, port registers %+.1f to %+.1f ps  (%s parasitics, %s clocks)  %s" \
  $mode $corner {*}$figures $port_side $port_slack $port_low $port_high $::env(FLAT_PARASITICS) $clocks $verdict]
puts $line
set summary [open $report_dir/summary.txt w]
puts $summary $line
close $summary
