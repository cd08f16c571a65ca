source $::env(FLOW_DIR)/load.tcl
load_stage $::env(REPORT_STAGE)
estimate_parasitics -placement

# worst setup paths, each endpoint once
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -fields {slew cap fanout} -digits 1
report_worst_slack -max
report_tns
