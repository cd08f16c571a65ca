source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $::env(RESULTS_DIR)/final.odb

set lef $::env(HANDOFF_OUT)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef
puts "handoff: wrote $lef"
