source $::env(FLOW_DIR)/load.tcl

# The sign-off run's netlist and slow-corner parasitics of the routed slice
read_libraries
read_verilog $::env(SRAM_SLACK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SRAM_SLACK_SPEF)

# Worst setup path into and out of the macros in each mode
# The constraints hold the reserve as a set_max_delay of the period less the reserve. The real slack is read
# with those exceptions reset, against the clock itself, and must be at least the reserve.
set reserve $::env(SRAM_RESERVE)
set lines {}
set collar_paths ""
proc worst_path {option objects} {
  return [lindex [find_timing_paths $option $objects -path_delay max -sort_by_slack] 0]
}
foreach mode {func bist} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SRAM_SLACK_SPEF)
  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
  if {![llength $srams]} {
    error "no SRAM macro in the netlist"
  }
  set held {}
  foreach option {-to -from} {
    set path [worst_path $option $srams]
    if {$path eq ""} {
      error "no timed path $option the SRAMs in $mode"
    }
    dict set held $option [get_property $path slack]
  }

  # The collar select switches at the start and the end of each BIST run, so its paths to the macros keep
  # the reserve too.
  set collar_flops [get_cells -hierarchical {*collar_sel$_*}]
  if {![llength $collar_flops]} {
    error "no collar select flop in the netlist"
  }
  set path [lindex [find_timing_paths -from $collar_flops -to $srams -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    error "no timed path from the collar select to the SRAMs in $mode"
  }
  dict set held -collar [get_property $path slack]

  with_output_to_variable collar_report {
    report_checks -from $collar_flops -to $srams -path_delay max -format full_clock_expanded -digits 1
  }
  append collar_paths "mode $mode, with the reserve\n$collar_report\n"

  unset_path_exceptions -setup -to $srams
  unset_path_exceptions -setup -from $srams
  foreach {option direction} {-to into -from out_of -collar collar} {
    if {$option eq "-collar"} {
      set path [lindex [find_timing_paths -from $collar_flops -to $srams -path_delay max -sort_by_slack] 0]
    } else {
      set path [worst_path $option $srams]
    }
    set real [get_property $path slack]
    set verdict [expr {$real >= $reserve ? "holds" : "SHORT"}]
    lappend lines [format "%-5s %-6s %6.1f ps against the clock, %6.1f ps with the reserve, %s %.0f ps, %s to %s" \
      $mode $direction $real [dict get $held $option] $verdict $reserve [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
puts [join $lines \n]
set report [open $::env(RESULTS_DIR)/sram_collar_paths.rpt w]
puts $report $collar_paths
close $report
set report [open $::env(RESULTS_DIR)/sram_slack.txt w]
puts $report [join $lines \n]
close $report
if {[llength [lsearch -all $lines "* SHORT *"]]} {
  error "the SRAM setup reserve is not held"
}
