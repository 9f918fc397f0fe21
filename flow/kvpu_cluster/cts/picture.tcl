foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
file mkdir $::env(LAYOUT_PICTURES)

# the tree: clock nets and the cells that drive them, gates included
set clock_nets {}
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  lappend clock_nets [$net getName]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    lappend clock_cells [[$driver getInst] getName]
  }
}
puts "picture: [llength $clock_nets] clock nets, [llength $clock_cells] clock cells"
if { [llength $clock_cells] == 0 } {
  utl::error FLW 960 "no clock nets in $::env(LAYOUT_DEF)"
}

proc glob_quote { name } {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

proc tree_picture { } {
  set folder $::env(LAYOUT_PICTURES)
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible false
  gui::fit

  foreach name $::clock_nets {
    select -type Net -name [glob_quote $name] -highlight 1
  }
  foreach name $::clock_cells {
    select -type Inst -name [glob_quote $name] -highlight 0
  }
  gui::clear_selections

  set size [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr { $size / 1600.0 }] [file join $folder cts_tree.png]
}

gui::show tree_picture false
