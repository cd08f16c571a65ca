source $::env(FLOW_DIR)/scenes.tcl
load_scenes 5_dpl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock tree
clock_tree_synthesis
estimate_parasitics -placement
read_modes_after_tree
estimate_parasitics -placement

# SRAM clocks against the registers
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] -filter "name == clk"] {
  puts "sram clock [get_full_name $pin]"
  report_arrival -scene func_slow $pin
}

# repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# figures
estimate_parasitics -placement
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_cts.odb
