read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_dpl"}]
read_def $::env(RESULTS_DIR)/$stage.def

# cells and clock tree, where the picture asks for them
set cell_grid [expr {[info exists ::env(PICTURE_CELL_GRID)] ? $::env(PICTURE_CELL_GRID) : ""}]
set clock_nets {}
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [$net getName]
    }
  }
  if {![llength $clock_nets]} {
    error "picture: $stage.def has no clock net to draw"
  }
  puts "picture: [llength $clock_nets] clock nets highlighted"
}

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

  # At a document's scale a cell is under a pixel and the viewer leaves it out, so the cells are drawn as a map
  # of their pin density. The placement density map would count each macro as full and cover the slices.
  # Macros are left as outlines, whose corner mark shows their orientation.
  if {$::cell_grid ne ""} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_heatmap Pin GridX $::cell_grid
    gui::set_heatmap Pin GridY $::cell_grid
    gui::set_heatmap Pin Alpha 160
    gui::set_display_controls "Heat Maps/Pin Density" visible true
  }

  # clock tree, in yellow
  foreach net $::clock_nets {
    gui::highlight_net $net 1
  }

  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
}
gui::show save_picture false
