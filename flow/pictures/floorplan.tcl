foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
file mkdir [file dirname $::env(LAYOUT_PICTURE)]

set block [ord::get_db_block]
set die [$block getDieArea]
proc microns { value } {
  return [ord::dbu_to_microns $value]
}

# labels can be drawn only once the viewer runs, so they are collected
# here and drawn with the picture
set labels {}
set clusters {}
set banks 0

# cluster names and orientations
foreach inst [$block getInsts] {
  if { [string match "fakeram*" [[$inst getMaster] getName]] } {
    incr banks
  }
  if { [[$inst getMaster] getName] ne "kvpu_cluster" } {
    continue
  }
  set box [$inst getBBox]
  lappend clusters $box
  lappend labels [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]] \
    "[$inst getName] ([$inst getOrient])" center black]
}

# the spine lies between the upper and the lower clusters
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
foreach box $clusters {
  if { [$box yMax] <= $middle } {
    set spine_bottom [expr { max($spine_bottom, [$box yMax]) }]
  } else {
    set spine_top [expr { min($spine_top, [$box yMin]) }]
  }
}
lappend labels [list [microns [expr { ([$die xMin] + [$die xMax]) / 2 }]] \
  [microns [expr { $spine_top - [ord::microns_to_dbu 8] }]] "spine, $banks SRAM banks" center yellow]

# channel widths, measured between the clusters of each row
foreach row [list [list [$die yMin] $spine_bottom] [list $spine_top [$die yMax]]] {
  lassign $row low high
  set west [$die xMin]
  set east [$die xMax]
  foreach box $clusters {
    if { [$box yMin] >= $low && [$box yMax] <= $high } {
      if { [$box xMax] <= ([$die xMin] + [$die xMax]) / 2 } {
        set west [expr { max($west, [$box xMax]) }]
      } else {
        set east [expr { min($east, [$box xMin]) }]
      }
    }
  }
  set width [format "%.2f" [microns [expr { $east - $west }]]]
  lappend labels [list [expr { [microns $east] + 2 }] [microns [expr { $low + ($high - $low) / 4 }]] \
    "$width um channel" "left center" black]
}

# signal pins by die edge
foreach side {north south east west} {
  set count($side) 0
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distance [dict create \
    north [expr { [$die yMax] - $y }] south [expr { $y - [$die yMin] }] \
    east [expr { [$die xMax] - $x }] west [expr { $x - [$die xMin] }]]
  set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  incr count($side)
  lappend xs($side) [microns $x]
  lappend ys($side) [microns $y]
}
set left [microns [$die xMin]]
set right [microns [$die xMax]]
set bottom [microns [$die yMin]]
set top [microns [$die yMax]]
foreach side {north south east west} {
  if { $count($side) == 0 } {
    continue
  }
  set text "$count($side) pins"
  set x [expr { ([tcl::mathfunc::min {*}$xs($side)] + [tcl::mathfunc::max {*}$xs($side)]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys($side)] + [tcl::mathfunc::max {*}$ys($side)]) / 2 }]
  switch $side {
    north { lappend labels [list $x [expr { $top - 8 }] $text center black] }
    south { lappend labels [list [expr { [tcl::mathfunc::max {*}$xs($side)] + 3 }] [expr { $bottom + 6 }] $text "left center" black] }
    east { lappend labels [list [expr { $right - 3 }] $y $text "right center" yellow] }
    west { lappend labels [list [expr { $left + 3 }] $y $text "left center" yellow] }
  }
}

# wires and the supply grid are left out, since they would cover the rest
proc floorplan_picture { } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible false
  foreach label $::labels {
    gui::add_label {*}$label 30
  }
  gui::fit
  set size [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr { $size / 1600.0 }] $::env(LAYOUT_PICTURE)
}

gui::show floorplan_picture false
