source $::env(FLOW_DIR)/load.tcl
load_stage 4_gpl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout -separation 1 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

if {[info exists ::env(PORT_BUFFER_CELL)]} {
  source $::env(FLOW_DIR)/port_buffers.tcl
}

# legal placement; the spare groups then keep their places through the later stages
detailed_placement
optimize_mirroring
check_placement -verbose
source $::env(FLOW_DIR)/spare_hold.tcl

# figures
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/5_dpl.odb
write_def $::env(RESULTS_DIR)/5_dpl.def
write_verilog $::env(RESULTS_DIR)/5_dpl.v
