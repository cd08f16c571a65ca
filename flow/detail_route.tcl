source $::env(FLOW_DIR)/scenes.tcl
load_scenes 7_grt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fill goes in ahead of routing, because decaps placed later can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $::env(RESULTS_DIR)/8_drt_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas

# A route that leaves violations is kept for reading under another name, so that no later stage takes it.
set stream [open $::env(RESULTS_DIR)/8_drt_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$violations} {
  write_db $::env(RESULTS_DIR)/8_drt_unclean.odb
  error "detailed route: $violations violations left, see 8_drt_drc.rpt"
}
write_db $::env(RESULTS_DIR)/8_drt.odb
