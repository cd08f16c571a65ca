read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_dpl"}]
read_def $::env(RESULTS_DIR)/$stage.def

# The viewer draws only once its window is up, so the drawing runs inside it.
proc save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  # routed pictures show the signal wires, placed ones the cells alone
  if {$::stage eq "5_dpl"} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
}
gui::show save_picture false
