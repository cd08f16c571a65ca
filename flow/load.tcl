# Libraries and the previous stage's database

set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
}
