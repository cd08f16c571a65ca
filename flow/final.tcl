source $::env(FLOW_DIR)/scenes.tcl
# the routed database, or its repair (FINAL_SOURCE = 9_eco)
load_scenes [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "8_drt"}]

source $::env(FLOW_DIR)/spare_hold.tcl

# router's check on the whole block
drt::check_drc -output_file $::env(RESULTS_DIR)/final_drc.rpt
set stream [open $::env(RESULTS_DIR)/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "router check: $violations violations"
if {[check_antennas] || $violations} {
  error "final: the routed block breaks design or antenna rules"
}

# Extraction drops the router's patches, so the database is written first.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# extracted timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
read_modes_after_tree
read_spef $::env(RESULTS_DIR)/final.spef
report_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
