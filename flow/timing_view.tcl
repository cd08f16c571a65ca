source $::env(FLOW_DIR)/load.tcl

# The view is written without the ports' driving cells, which the top supplies itself. Otherwise every arc
# would carry the driver's delay once more.
set ::env(SDC_NO_DRIVER) 1
load_stage $::env(VIEW_SOURCE)
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
