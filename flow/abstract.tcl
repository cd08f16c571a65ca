source $::env(FLOW_DIR)/load.tcl
load_stage 5_dpl

# Abstract from the placed database, for the top's floorplan until the routed view exists
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
