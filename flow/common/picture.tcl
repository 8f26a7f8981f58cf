read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without rows, supply wires and routes
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible [info exists ::env(PICTURE_ROUTES)]
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set microns_per_pixel 1.0
  if {[info exists ::env(PICTURE_SCALE)]} {
    set microns_per_pixel $::env(PICTURE_SCALE)
  }
  save_image -resolution $microns_per_pixel $::env(PICTURE)
}
gui::show draw false
