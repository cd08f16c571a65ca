source $::env(FLOW_DIR)/scenes.tcl
load_scenes 6_cts

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# global route
# The router writes the congestion report only where edges overflow, so an old one goes first.
file delete -force $::env(RESULTS_DIR)/congestion.rpt
global_route -verbose -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
read_modes_after_tree
estimate_parasitics -global_routing
hook after_global_route
puts "before repair"
report_scenes

# repair on the routes
global_route -start_incremental
repair_design

# The constraints hold the test ports constant in every mode, so the repair sees no slew on their nets. Sign-off
# checks those slews all the same, so the ports in CASE_FREE_PORTS lose their case analysis for a second pass.
if {[info exists ::env(CASE_FREE_PORTS)]} {
  foreach mode $::scene_modes {
    set_mode $mode
    unset_case_analysis [get_ports $::env(CASE_FREE_PORTS)]
  }
  repair_design
  read_modes_after_tree
  estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(PORT_BUFFER_CELL)]} {
  source $::env(FLOW_DIR)/port_buffers.tcl
}
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/spare_hold.tcl
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt

# figures
estimate_parasitics -global_routing
puts "after repair"
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/7_grt.odb
