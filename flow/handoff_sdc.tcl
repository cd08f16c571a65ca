source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/handoff_timing.tcl

# The constraints are read as sign-off reads them: on the routed database with its parasitics and the tree
# counted as built, so that port budgets get their reference pins. A load set by the constraints is timed
# right only once the parasitics are read after it.
read_libraries
read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(RESULTS_DIR)/final.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/final.spef

set name $::env(DESIGN_NAME)_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_OUT)/$name.sdc
write_sdc $sdc

# what the written file must hold
set stream [open $sdc]
set text [read $stream]
close $stream
set failures {}
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
                 set_input_delay set_output_delay set_load set_driving_cell} {
  set count [regexp -all -line "^$command\\M" $text]
  puts "handoff: $name $command $count"
  if {!$count} {
    lappend failures "no $command"
  }
}
foreach side {early late} {
  if {![regexp -line "^set_timing_derate .*-$side" $text]} {
    lappend failures "no $side derate"
  }
}
set unreferenced [regexp -all -line {^set_(input|output)_delay (?!.*-reference_pin)} $text]
puts "handoff: $name port delays without reference pin $unreferenced"
if {$unreferenced} {
  lappend failures "$unreferenced port delays without a reference pin"
}
if {[regexp -line {^\s*source\M} $text] || [regexp {(/opt|/work|/var|/tmp|/home)/} $text]} {
  lappend failures "a source command or a path of this machine"
}
if {[llength $failures]} {
  error "handoff: $sdc: [join $failures {, }]"
}

# The read-back must time every endpoint as this session does.
set stream [open $::env(HANDOFF_WORK)/$name.digest w]
foreach side {max min} {
  puts $stream "$side [timing_digest $side]"
}
close $stream
puts "handoff: wrote $sdc"
