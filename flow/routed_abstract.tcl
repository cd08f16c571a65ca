source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
