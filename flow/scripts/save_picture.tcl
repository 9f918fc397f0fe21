foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
file mkdir $::env(LAYOUT_PICTURES)

# display controls work only inside the viewer, so the views are drawn there
proc layout_pictures { } {
  set folder $::env(LAYOUT_PICTURES)
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible false
  gui::fit

  set size [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set resolution [expr { $size / 1600.0 }]
  save_image -resolution $resolution [file join $folder placement.png]

  # power grid alone
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -resolution $resolution [file join $folder power_grid.png]

  # estimated congestion from the placed nets
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -resolution $resolution [file join $folder congestion_rudy.png]
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -resolution $resolution [file join $folder placement_density.png]
}

gui::show layout_pictures false
