# Stages with a clock tree are timed in every scene, with the wires that the stage has.
if {$::env(REPORT_STAGE) in {6_cts 7_grt 8_drt final}} {
  source $::env(FLOW_DIR)/scenes.tcl
  load_scenes $::env(REPORT_STAGE)
  proc annotate {} {
    switch $::env(REPORT_STAGE) {
      6_cts { estimate_parasitics -placement }
      7_grt { estimate_parasitics -global_routing }
      8_drt { extract_parasitics -ext_model_file $::env(RCX_RULES) }
      final { read_spef $::env(RESULTS_DIR)/final.spef }
    }
  }
  annotate
  read_modes_after_tree
  annotate

  # worst setup paths at the slow corner and hold paths at the fast one, each endpoint once
  foreach {side scene} {max func_slow min func_fast max bist_slow min bist_fast max shift_slow min shift_fast} {
    report_checks -path_delay $side -scenes $scene -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack -fields {slew cap fanout} -digits 1
  }
  report_scenes
} else {
  source $::env(FLOW_DIR)/load.tcl
  load_stage $::env(REPORT_STAGE)
  estimate_parasitics -placement

  # worst setup paths, each endpoint once
  report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -unique_paths_to_endpoint \
    -sort_by_slack -fields {slew cap fanout} -digits 1
  report_worst_slack -max
  report_tns
}
