source $::env(FLOW_DIR)/load.tcl

# Slack through each net that the metal change touched, from the sign-off run's netlist and parasitics of the
# ECO'd top with the slices' views, at one corner: setup at SS, hold at FF, in every mode. A report for the
# runs record, not a check: the sign-off command's slack check judges every path. A net whose pins carry no
# timed path (a tie net, or the spare flop's scan output outside shift) reads "untimed"; a net that the netlist
# lacks stops the report.
read_libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(ECO_SLACK_NETLIST)
link_design $::env(DESIGN_NAME)

set side [expr {$::env(LIB_CORNER) eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set nets [split [string trim [read [open $::env(ECO_SLACK_NETS)]]] \n]
set lines {}
foreach mode {func bist shift} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(ECO_SLACK_SPEF)
  set worst_all 1e30
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      error "eco-slack: net $name is not in the netlist"
    }
    set worst 1e30
    set where ""
    foreach pin [get_pins -quiet -of_objects $net] {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
        set where [get_full_name $pin]
      }
    }
    if {$worst < 1e29} {
      lappend lines [format "%-5s %s %-6s %-26s %8.1f ps at %s" $mode $::env(LIB_CORNER) $check $name $worst $where]
      set worst_all [expr {min($worst_all, $worst)}]
    } else {
      lappend lines [format "%-5s %s %-6s %-26s untimed" $mode $::env(LIB_CORNER) $check $name]
    }
  }
  lappend lines [format "%-5s %s %-6s worst over the %d touched nets: %.1f ps" $mode $::env(LIB_CORNER) $check \
    [llength $nets] $worst_all]
}
puts [join $lines \n]
set report [open $::env(ECO_SLACK_OUT) w]
puts $report [join $lines \n]
close $report
