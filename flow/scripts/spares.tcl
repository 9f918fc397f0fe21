# Spare cells for metal-only changes, created once the first global placement
# has put the logic, and before the scan chains are stitched, so that spare
# flops join the chains by location and the tree builder clocks them.
#
# A group stands in the rows of each tile of a grid over the die, and beside
# each block that SPARE_NEAR names (group=instance pattern). Its cells are placed FIRM on free
# sites nearest the group's point, so that the placers build around them.
# Gates and tie cells are don't-touch from here on; flops only get it once the
# tree stands (post_cts.tcl), because the tree builder refuses don't-touch sinks.

set spare_gates {
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  inv INVx2_ASAP7_75t_L
  inv INVx2_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops_per_group $::env(SPARE_FLOPS)
set spare_gap [ord::microns_to_dbu $::env(SPARE_MIN_GAP)]

set block [ord::get_db_block]
set db [ord::get_db]

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 970 "spares: no master $name"
  }
  return $master
}

proc spare_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 971 "spares: [$inst getName] has no output"
}

# free sites per row: fixed cells, macros and blockages are taken
set ::spare_rows {}
set ::spare_taken {}
set row_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
  dict set ::spare_taken $row {}
  dict lappend row_at [$box yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc spare_overlaps { spans x0 x1 } {
  foreach span $spans {
    lassign $span a b
    if { $x0 < $b && $a < $x1 } {
      return 1
    }
  }
  return 0
}
set obstacles {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
foreach box $obstacles {
  set first [expr { [$box yMin] - ([$box yMin] % $row_height) }]
  for { set y $first } { $y < [$box yMax] } { incr y $row_height } {
    if { ![dict exists $row_at $y] } {
      continue
    }
    foreach row [dict get $row_at $y] {
      set row_box [$row getBBox]
      if { [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] } {
        dict lappend ::spare_taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# the free site nearest a point, by Manhattan distance
proc spare_site { x y width } {
    set best {}
  set best_cost {}
  set by_distance [lsort -integer -index 0 [lmap entry $::spare_rows { list [expr { abs([lindex $entry 2] - $y) }] $entry }]]
  foreach item $by_distance {
    lassign $item dy entry
    lassign $entry row x0 y0 x1 y1 site
    if { $best_cost ne {} && $dy >= $best_cost } {
      break
    }
    if { $x1 - $x0 < $width } {
      continue
    }
    set spans [dict get $::spare_taken $row]
    set start [expr { min(max($x, $x0), $x1 - $width) }]
    set start [expr { $x0 + (($start - $x0) / $site) * $site }]
    for { set step 0 } { 1 } { incr step } {
      set tried 0
      foreach candidate [list [expr { $start - $step * $site }] [expr { $start + $step * $site }]] {
        if { $candidate < $x0 || $candidate + $width > $x1 } {
          continue
        }
        set tried 1
        set cost [expr { abs($candidate - $x) + $dy }]
        if { $best_cost ne {} && $cost >= $best_cost } {
          continue
        }
        if { ![spare_overlaps $spans $candidate [expr { $candidate + $width }]] } {
          set best [list $row $candidate $y0]
          set best_cost $cost
        }
      }
      if { !$tried || ($best_cost ne {} && $step * $site + $dy >= $best_cost + abs($start - $x)) } {
        break
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 972 "spares: no free site near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  return $best
}

proc spare_place { inst x y } {
    set width [[$inst getMaster] getWidth]
  lassign [spare_site $x $y $width] row px py
  $inst setOrient [$row getOrient]
  $inst setLocation $px $py
  $inst setPlacementStatus FIRM
  dict lappend ::spare_taken $row [list $px [expr { $px + $width }]]
}

# group points: beside named blocks, then the grid, skipping points too near a group
set points {}
foreach entry $::env(SPARE_NEAR) {
  lassign [split $entry =] group pattern
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lassign [$inst getLocation] ix iy
      incr sum_x $ix
      incr sum_y $iy
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 973 "spares: no instance matches $pattern"
  }
  lappend points [list $group [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}
# a grid over the die: each tile that holds rows gets a group at the middle
# of its rows, so that tiles over macros and blocks give way to the rows
# beside them
set die [$block getDieArea]
lassign $::env(SPARE_GRID) columns rows
set index 0
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set tile_x0 [expr { [$die xMin] + ($column * [$die dx]) / $columns }]
    set tile_x1 [expr { [$die xMin] + (($column + 1) * [$die dx]) / $columns }]
    set tile_y0 [expr { [$die yMin] + ($row * [$die dy]) / $rows }]
    set tile_y1 [expr { [$die yMin] + (($row + 1) * [$die dy]) / $rows }]
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $::spare_rows {
      lassign $entry site_row x0 y0 x1 y1
      set left [expr { max($x0, $tile_x0) }]
      set right [expr { min($x1, $tile_x1) }]
      if { $right <= $left || $y0 < $tile_y0 || $y0 >= $tile_y1 } {
        continue
      }
      set part [expr { double($right - $left) * ($y1 - $y0) }]
      set area [expr { $area + $part }]
      set sum_x [expr { $sum_x + $part * ($left + $right) / 2.0 }]
      set sum_y [expr { $sum_y + $part * ($y0 + $y1) / 2.0 }]
    }
    if { $area == 0.0 } {
      continue
    }
    set x [expr { round($sum_x / $area) }]
    set y [expr { round($sum_y / $area) }]
    lassign [spare_site $x $y [[spare_master $spare_flop] getWidth]] site_row x y
    set near 0
    foreach point $points {
      lassign $point name px py
      if { abs($px - $x) + abs($py - $y) < $spare_gap } {
        set near 1
      }
    }
    if { !$near } {
      lappend points [list g$index $x $y]
      incr index
    }
  }
}

# clocks: the root net of clk, and clk_lite behind the divider's gate
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set lite_net "NULL"
if { [info exists ::env(SPARE_LITE_GROUP)] } {
  foreach inst [$block getInsts] {
    if { [string match *clock_div*icg* [$inst getName]] } {
      set lite_net [[spare_output $inst] getNet]
    }
  }
  if { $lite_net eq "NULL" } {
    utl::error FLW 974 "spares: no clock-divider gate for clk_lite"
  }
}

set report [open [file join $::env(REPORTS_DIR) 3_spares.rpt] w]
set total 0
foreach point $points {
  lassign $point group x y
  set cells {}
  set count 0
  set previous ""
  foreach { kind master } $spare_gates {
    if { $kind ne $previous } {
      set count 0
    }
    set previous $kind
    set inst [odb::dbInst_create $block [spare_master $master] "spare_${group}_${kind}_$count"]
    incr count
    lappend cells $kind $inst
  }
  set flops {}
  for { set n 0 } { $n < $spare_flops_per_group } { incr n } {
    lappend flops ff [odb::dbInst_create $block [spare_master $spare_flop] "spare_${group}_ff_$n"]
  }
  if { [info exists ::env(SPARE_LITE_GROUP)] && $group eq $::env(SPARE_LITE_GROUP) } {
    for { set n 0 } { $n < $::env(SPARE_LITE_FLOPS) } { incr n } {
      lappend flops fflite [odb::dbInst_create $block [spare_master $spare_flop] "spare_${group}_fflite_$n"]
    }
  }

  # gate inputs and flop data on the group's low tie
  set tie [odb::dbNet_create $block "spare_${group}_tie0"]
  [spare_output [dict get $cells tielo]] connect $tie
  foreach { kind inst } $cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie
      }
    }
  }
  foreach { kind inst } $flops {
    [$inst findITerm D] connect $tie
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect [expr { $kind eq "fflite" ? $lite_net : $clock_net }]
  }

  foreach { kind inst } [concat $flops $cells] {
    spare_place $inst $x $y
    incr total
  }
  foreach { kind inst } $cells {
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1
  puts $report [format "group %s at %.2f %.2f: %d gates, %d flops" $group \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr { [llength $cells] / 2 }] [expr { [llength $flops] / 2 }]]
}
close $report
global_connect
puts "spares: $total cells in [llength $points] groups"
