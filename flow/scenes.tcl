# Every constraint mode at the slow and the fast corner, for the stages after placement

set_thread_count $::env(NUM_CORES)
set scene_modes {func bist shift}

# The constraints pick their mode from SIGNOFF_MODE, so it is set before each read and cleared after.
proc read_modes {} {
  foreach mode $::scene_modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(SDC_FILE)
  }
  unset ::SIGNOFF_MODE
}

# A macro with one view (the SRAMs) uses it at both corners. A hardened block brings a view for each corner
# in SLOW_MACRO_LIBS and FAST_MACRO_LIBS.
proc macro_views {corner} {
  if {[info exists ::env(${corner}_MACRO_LIBS)]} {
    return $::env(${corner}_MACRO_LIBS)
  }
  return $::env(ADDITIONAL_LIBS)
}

proc load_scenes {name} {
  set slow [concat $::env(SLOW_LIB_FILES) [macro_views SLOW]]
  set fast [concat $::env(FAST_LIB_FILES) [macro_views FAST]]
  set read {}
  foreach lib [concat $slow $fast] {
    if {$lib ni $read} {
      read_liberty $lib
      lappend read $lib
    }
  }
  read_db $::env(RESULTS_DIR)/$name.odb
  read_modes
  foreach mode $::scene_modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  source $::env(SET_RC_TCL)
  hook after_load
}

# Settings that OpenROAD's commands do not reach are made in a file of hooks that LAYOUT_HOOKS names, one
# procedure hook_POINT for each point. Without the file, or without that procedure, a point does nothing.
proc hook {point} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
    return
  }
  if {![llength [info procs ::hook_$point]]} {
    source $::env(LAYOUT_HOOKS)
  }
  if {[llength [info procs ::hook_$point]]} {
    puts "hook $point"
    ::hook_$point
  }
}

# the constraints again once wires are estimated, so that port budgets count from the tree's mean arrival
proc read_modes_after_tree {} {
  set ::clock_tree_built 1
  read_modes
}

# setup at the slow corner, hold at the fast one, in every mode
proc report_scenes {} {
  foreach mode $::scene_modes {
    foreach {scene side check} [list ${mode}_slow max setup ${mode}_fast min hold] {
      set slacks [lmap path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        get_property $path slack
      }]
      set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      puts "slack $scene $check $worst"
    }
  }
  report_tns -max
  report_tns -min
  report_worst_slack -max
  report_worst_slack -min
  foreach scene {func_slow func_fast} {
    report_clock_latency -scenes $scene
    report_clock_skew -scenes $scene
  }
  report_design_area
}
