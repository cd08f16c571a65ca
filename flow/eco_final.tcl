# Metal-only ECO, last step: checks and views of the spliced layout

source $::env(FLOW_DIR)/load.tcl
set out $::env(ECO_DIR)

read_libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $out/spliced.def

# router's check on the whole block
drt::check_drc -output_file $out/final_drc.rpt
set stream [open $out/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "router check: $violations violations"
if {[check_antennas] || $violations} {
  error "eco: the spliced layout breaks design or antenna rules"
}

# The DEF is the spliced file itself, so that untouched wiring stays as the base wrote it.
write_verilog $out/final.v
file copy -force $out/spliced.def $out/final.def
write_db $out/final.odb

# extracted wires, for the hand-off and flat timing of the release
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
