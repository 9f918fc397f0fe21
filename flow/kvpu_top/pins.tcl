set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]

# spine bounds, cluster width and the west end of the bank row
set spine_y0 0.0
set spine_y1 [expr {double([$die yMax]) / $dbu}]
set row_x0 $die_w
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$name eq "kvpu_cluster"} {
    set cluster_w [expr {double([$box dx]) / $dbu}]
    if {[$inst getOrient] eq "MX"} {
      set spine_y1 [expr {min($spine_y1, double([$box yMin]) / $dbu)}]
    } else {
      set spine_y0 [expr {max($spine_y0, double([$box yMax]) / $dbu)}]
    }
  } elseif {$name eq "fakeram_256x128"} {
    set row_x0 [expr {min($row_x0, double([$box xMin]) / $dbu)}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Pins are spread by hand on the layer's tracks: the pin placer finds no free
# slot along an edge that the clusters cover, although they block only M1 to
# M6. Tracks under the layer's power straps and under the via stacks that
# cross the layer, and two pitches either side, are skipped. A pin there
# needs a jog on the layer beside it, which over a cluster has no room: it
# overflowed at every M7 strap along the north edge, and where a stack onto a
# cluster's M6 strap stood on the pin's track, the router jogged on M6 inside
# the cluster.
proc free_tracks {layer from to along_x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {double([$tech_layer getPitch]) / $dbu}]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set blocked {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {$layer ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
            continue
          }
        } elseif {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set margin [expr {2 * $pitch}]
        if {$along_x} {
          lappend blocked [list [expr {double([$box xMin]) / $dbu - $margin}] [expr {double([$box xMax]) / $dbu + $margin}]]
        } else {
          lappend blocked [list [expr {double([$box yMin]) / $dbu - $margin}] [expr {double([$box yMax]) / $dbu + $margin}]]
        }
      }
    }
  }
  # the platform's tracks start half a wire width in
  set tracks {}
  for {set centre [expr {ceil(($from - $width / 2) / $pitch) * $pitch + $width / 2}]} \
      {$centre <= $to} {set centre [expr {$centre + $pitch}]} {
    set free 1
    foreach span $blocked {
      if {$centre > [lindex $span 0] && $centre < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $centre
    }
  }
  return $tracks
}

proc spread_pins {names edge layer from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  set die [[ord::get_db_block] getDieArea]
  set tracks [free_tracks $layer $from $to [expr {$edge ne "right"}]]
  set count [llength $names]
  if {[llength $tracks] < 2 * $count} {
    utl::error FLW 104 "$count pins do not fit on $edge from $from to $to on $layer"
  }
  set inset [expr {2 * $width}]
  set index 0
  foreach name $names {
    set centre [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    switch $edge {
      top {set location [list $centre [expr {double([$die yMax]) / $dbu - $inset}]]}
      bottom {set location [list $centre $inset]}
      right {set location [list [expr {double([$die xMax]) / $dbu - $inset}] $centre]}
    }
    # the pin runs along its layer's direction, off the edge into the die
    set size [list $width [expr {2 * $inset}]]
    if {$edge eq "right"} {
      set size [list [expr {2 * $inset}] $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# AXI4 (rev A) on the north edge above the AXI4 port logic at the spine's
# west end, in the DMA fabric's pin order from the west end. Over u_cluster0 only M7 carries the wires down, so the pins span
# at least what M7 holds at half of the tracks that the straps with their
# pin margins (44%) and the router's adjustment (25%) leave; spread over the
# whole cluster, the far pins gave the ready inputs long wires.
set axi {}
set stream [open $::env(AXI_PIN_ORDER)]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] ne ""} {
    lappend axi [string trim $line]
  }
}
close $stream
if {[lsort -dictionary $axi] ne [port_names {axi_*}]} {
  utl::error FLW 105 "the AXI4 pin order does not list the AXI4 ports"
}
set m7_pitch [expr {double([[[ord::get_db_tech] findLayer M7] getPitch]) / $dbu}]
set axi_span [expr {max($row_x0 - 2.0, [llength $axi] * $m7_pitch / (0.56 * 0.75 * 0.5))}]
spread_pins $axi top M7 1.0 [expr {min($cluster_w, 1.0 + $axi_span)}]

# operation link on the east edge within the spine, since the clusters block
# M1 to M6 above and below it. The resets follow it there: from the south
# edge their wires crossed a cluster on M7, where no buffer can stand, and
# the router's coupling estimate found them at risk of a glitch.
# At the spine's edge their first buffers stand beside the pins.
set op [concat [port_names {op_*}] [port_names {rst_n rst_lite_n}]]
spread_pins $op right M6 [expr {$spine_y0 + 2.0}] [expr {$spine_y1 - 2.0}]

# clock, AXI4-Lite and scan on the south edge, centred on the channel
# between u_cluster2 and u_cluster3, which leads straight to the control
# registers and the clock divider in the middle of the spine
set south [port_names {lite_* clk scan_* test_mode}]
set south_w [expr {[llength $south] * 5 * $m7_pitch}]
set middle [expr {$die_w / 2}]
spread_pins $south bottom M7 [expr {$middle - $south_w / 2}] [expr {$middle + $south_w / 2}]

puts [format "pins: %d north, %d east, %d south" [llength $axi] [llength $op] [llength $south]]
