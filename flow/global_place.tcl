source $::env(FLOW_DIR)/load.tcl
load_stage 3_scan

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement, then scan chains by location
global_placement -density $::env(PLACE_DENSITY) -routability_driven
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# again, with the chains in the netlist; the spare groups stay on their grid points
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven -incremental

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/4_gpl.odb
