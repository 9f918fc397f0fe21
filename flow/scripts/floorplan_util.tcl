proc fp_um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc fp_dbu { um } {
  return [ord::microns_to_dbu $um]
}

proc fp_core { } {
  set box [[ord::get_db_block] getCoreArea]
  return [list [fp_um [$box xMin]] [fp_um [$box yMin]] [fp_um [$box xMax]] [fp_um [$box yMax]]]
}

proc fp_die { } {
  set box [[ord::get_db_block] getDieArea]
  return [list [fp_um [$box xMin]] [fp_um [$box yMin]] [fp_um [$box xMax]] [fp_um [$box yMax]]]
}

proc fp_snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

proc fp_snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-9) * $grid }]
}

proc fp_site_width { } {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [fp_um [[$row getSite] getWidth]]
}

# instances by master name, sorted by instance name
proc fp_insts_of_master { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set result {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend result [lindex $pair 1]
  }
  return $result
}

# the last number in a name before the given tail, for banks and lanes written
# either as generate indexes or as numbered instance names
proc fp_index_before { name tail } {
  set head $name
  set cut [string first $tail $head]
  if { $cut >= 0 } {
    set head [string range $head 0 [expr { $cut - 1 }]]
  }
  set numbers [regexp -all -inline {[0-9]+} $head]
  if { [llength $numbers] == 0 } {
    return -1
  }
  return [lindex $numbers end]
}

# distinct indexes of the copies whose instance names hold the tail, such as
# the lanes of a generate loop
proc fp_copy_indexes { tail } {
  set indexes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [string first $tail $name] >= 0 } {
      dict set indexes [fp_index_before $name $tail] 1
    }
  }
  return [lsort -integer [dict keys $indexes]]
}

proc fp_place_macro { inst x y orient } {
  set master [$inst getMaster]
  $inst setOrient $orient
  # setLocation is the lower left corner of the placed outline, whatever the orientation
  $inst setLocation [fp_dbu $x] [fp_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-4s at (%.3f, %.3f) size %.3f x %.3f" [$inst getName] $orient $x $y \
    [fp_um [$master getWidth]] [fp_um [$master getHeight]]]
}

# a region for global placement: its members stay inside its boxes
proc fp_add_region { name boxes insts } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [fp_dbu $lx] [fp_dbu $ly] [fp_dbu $ux] [fp_dbu $uy]
    puts [format "region %s box (%.3f, %.3f) (%.3f, %.3f)" $name $lx $ly $ux $uy]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "region $name holds [llength $insts] instances"
}

# x ranges that the special wires of one layer cover, widened by a margin
proc fp_special_spans { layer_name margin } {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne $layer_name } {
          continue
        }
        lappend spans [list [expr { [fp_um [$box xMin]] - $margin }] \
          [expr { [fp_um [$box xMax]] + $margin }]]
      }
    }
  }
  return $spans
}

# pins along the north edge in the order given, spread evenly over the tracks
# of a vertical layer that no strap of that layer covers
proc fp_place_pins_north { names layer_name lx ux } {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set width [fp_um [$layer getWidth]]
  # four widths long meets the layer's least area
  set depth [expr { 4 * $width }]
  set pitch [fp_um [$layer getPitchX]]
  set offset ""
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if { [[$grid getTechLayer] getName] eq $layer_name } {
      set offset [fp_um [lindex [$grid getGridX] 0]]
    }
  }
  if { $offset eq "" } {
    utl::error FLW 902 "no $layer_name tracks for the pins"
  }
  set spans [fp_special_spans $layer_name [expr { 2 * $pitch }]]

  set tracks {}
  set x [expr { $offset + ceil(($lx - $offset) / $pitch) * $pitch }]
  while { $x <= $ux } {
    set free 1
    foreach span $spans {
      if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend tracks $x
    }
    set x [expr { $x + $pitch }]
  }

  set count [llength $names]
  if { $count > [llength $tracks] } {
    utl::error FLW 901 "$count pins do not fit on [llength $tracks] free $layer_name tracks"
  }
  set top [lindex [fp_die] 3]
  set step [expr { double([llength $tracks]) / $count }]
  for { set i 0 } { $i < $count } { incr i } {
    set x [lindex $tracks [expr { int(($i + 0.5) * $step) }]]
    place_pin -pin_name [lindex $names $i] -layer $layer_name \
      -location [list $x [expr { $top - $depth / 2 }]] -pin_size [list $width $depth] \
      -force_to_die_boundary
  }
  puts "placed $count pins on the north edge, [format %.3f [expr { $step * $pitch }]] um apart"
}

# port names of one interface in bus order, from a list of glob patterns
proc fp_ports { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $names $name] < 0 } {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
