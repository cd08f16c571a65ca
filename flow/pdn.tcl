source $::env(FLOW_DIR)/load.tcl
load_stage 1_floorplan

source $::env(PDN_TCL)
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_pdn.odb
