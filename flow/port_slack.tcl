source $::env(FLOW_DIR)/load.tcl

# The sign-off run's netlist and parasitics of the routed level, at one corner, with the blocks' views of it
read_libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(PORT_SLACK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(PORT_SLACK_SPEF)

# Worst port path of each mode
# The endpoints are the registers that capture a PORT_SLACK_PORTS input and the outputs of that pattern. The
# slow corner is held to PORT_SLACK_SETUP_MIN of setup, the fast one to PORT_SLACK_HOLD_MIN of hold.
if {$::env(LIB_CORNER) eq "SS"} {
  lassign [list max setup $::env(PORT_SLACK_SETUP_MIN)] side check least
} else {
  lassign [list min hold $::env(PORT_SLACK_HOLD_MIN)] side check least
}
set lines {}
foreach mode {func bist shift} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(PORT_SLACK_SPEF)
  set ends {}
  foreach port [get_ports -filter "direction == input" $::env(PORT_SLACK_PORTS)] {
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      if {![get_property $end is_port]} {
        lappend ends $end
      }
    }
  }
  set ends [concat $ends [get_ports -filter "direction == output" $::env(PORT_SLACK_PORTS)]]
  if {![llength $ends]} {
    error "no port path endpoint in $mode"
  }
  set worst 1e30
  set worst_end ""
  foreach end $ends {
    set slack [get_property $end slack_$side]
    if {![string is double -strict $slack]} {
      error "no $check slack at [get_full_name $end] in $mode"
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_end [get_full_name $end]
    }
  }
  set verdict [expr {$worst >= $least ? "at least" : "UNDER"}]
  lappend lines [format "%-5s %s %s %d endpoints, worst %.1f ps at %s, %s %.0f ps" $mode $::env(LIB_CORNER) $check \
    [llength $ends] $worst $worst_end $verdict $least]
}
puts [join $lines \n]
set report [open $::env(RESULTS_DIR)/port_slack_$::env(LIB_CORNER).txt w]
puts $report [join $lines \n]
close $report
if {[llength [lsearch -all $lines "* UNDER *"]]} {
  error "a port path misses its margin"
}
