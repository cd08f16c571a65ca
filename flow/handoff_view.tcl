source $::env(FLOW_DIR)/load.tcl

# The same steps as the slice's routed view, from constraints without the ports' driving cells, in the
# functional mode whatever SIGNOFF_MODE the shell has
set ::SIGNOFF_MODE func
read_libraries
read_db $::env(RESULTS_DIR)/final.odb
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $::env(RESULTS_DIR)/final.spef

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
read_spef $::env(RESULTS_DIR)/final.spef

# The model cannot hold path exceptions given with -to or -through (at the top, the scan outputs' bound and
# the clock crossings), and the warning that says so is listed in the check of this log.
set lib $::env(HANDOFF_OUT)/$::env(DESIGN_NAME)_$::env(HANDOFF_CORNER).lib
puts "handoff: writing the timing model"
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(HANDOFF_CORNER) $lib
puts "handoff: wrote $lib"
