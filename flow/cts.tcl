source $::env(FLOW_DIR)/scenes.tcl
load_scenes 5_dpl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# regions
# The placer closes a region to every cell outside its group, clock and hold buffers included, so the regions
# go before the tree. Their groups' gates and the repair buffers had to stand outside them, and their wires
# ran out of each region and back: the north strip's boundary alone was crossed by 6,200 nets. So every buffer
# is removed, the cells are placed again around the held groups (HELD_GROUPS), which stay where they are, and
# the nets are buffered anew.
set block [ord::get_db_block]
if {[llength [$block getRegions]]} {
  set held_groups [expr {[info exists ::env(HELD_GROUPS)] ? $::env(HELD_GROUPS) : {}}]
  set held {}
  foreach group [$block getGroups] {
    set hold [expr {[$group getName] in $held_groups}]
    foreach inst [$group getInsts] {
      $group removeInst $inst
      # spare cells are fixed already and keep that
      if {$hold && ![string match "spare_*" [$inst getName]]} {
        lappend held $inst
      }
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }

  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  remove_buffers
  buffer_ports
  global_placement -incremental -density $::env(PLACE_DENSITY) -routability_driven
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  repair_design
  detailed_placement
  check_placement -verbose
}
source $::env(FLOW_DIR)/spare_hold.tcl

# clock tree
set tree_options {}
if {[info exists ::env(CTS_BUF_LIST)]} {
  lappend tree_options -buf_list $::env(CTS_BUF_LIST)
}
clock_tree_synthesis {*}$tree_options
estimate_parasitics -placement
read_modes_after_tree
estimate_parasitics -placement

# SRAM clocks against the registers
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] -filter "name == clk"] {
  puts "sram clock [get_full_name $pin]"
  report_arrival -scene func_slow $pin
}

# Hardened blocks should be clocked earlier than the registers by the insertion delay that their views give.
if {[info exists ::env(SLICE_MASTER)]} {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SLICE_MASTER)"] -filter "name == clk"] {
    puts "block clock [get_full_name $pin]"
    report_arrival -scene func_slow $pin
  }
}

# repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
source $::env(FLOW_DIR)/spare_hold.tcl

# figures
estimate_parasitics -placement
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_cts.odb
