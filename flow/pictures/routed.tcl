foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
file mkdir [file dirname $::env(LAYOUT_PICTURE)]

# the routed layout: cells, macros, signal wires and the supply grid
proc routed_picture { } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible false
  gui::fit
  set size [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr { $size / 1600.0 }] $::env(LAYOUT_PICTURE)
}

gui::show routed_picture false
