# Hooks of the layout stages: settings of laypnr that OpenROAD's commands do not have.
# flow/scenes.tcl sources this file (LAYOUT_HOOKS, set in tools/tools.mk) and calls hook_POINT at each point.
# A level asks for a setting through a variable in its flow/LEVEL.mk; with none set, a hook changes nothing.

# after each stage has read its database, libraries and constraints
proc hook_after_load {} {
  # NOISE_CURES = 0 ends laypnr's cures against switching neighbours (RSZ-9972 and kin), which buffer nets
  # into or over hardened blocks for sharper edges whatever their slack and limits.
  if {[info exists ::env(NOISE_CURES)]} {
    set_signoff_parts -noise_cures $::env(NOISE_CURES)
  }
}
