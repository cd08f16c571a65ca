source $::env(FLOW_DIR)/load.tcl

# The view is written without the ports' driving cells, which the top supplies itself.
set ::env(SDC_NO_DRIVER) 1
read_libraries
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef

# The constraints are read again on the extracted wires, so that the clocks are propagated and port budgets count
# from the tree. A load set by the constraints is timed right only once the parasitics are read after it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef

report_clock_latency
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
