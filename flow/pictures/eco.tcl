foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
file mkdir [file dirname $::env(LAYOUT_PICTURE)]

set block [ord::get_db_block]
set nets [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]
set spares [split [string trim [read [open $::env(ECO_SPARES)]]] "\n"]

# the view spans the pins of the changed nets, with a margin
set xs {}
set ys {}
foreach name $nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "no net $name in $::env(LAYOUT_DEF)"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [ord::microns_to_dbu 8]
set view [list [ord::dbu_to_microns [expr { [tcl::mathfunc::min {*}$xs] - $margin }]] \
  [ord::dbu_to_microns [expr { [tcl::mathfunc::min {*}$ys] - $margin }]] \
  [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$xs] + $margin }]] \
  [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$ys] + $margin }]]]

# only the changed nets' wires are drawn, over the cells and macros, with
# the taken spares highlighted
proc eco_picture { } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible false
  foreach name $::nets {
    gui::focus_net [[ord::get_db_block] findNet $name]
  }
  foreach name $::spares {
    gui::highlight_inst $name 0
  }
  gui::zoom_to {*}$::view
  save_image -area $::view -width 1600 $::env(LAYOUT_PICTURE)
}

gui::show eco_picture false
