# chains by location: the first global placement puts the flops, and each
# chain takes one strip of the block from west to east, running south on the
# strip's west half and back north on its east half. Every link runs from QN
# to SI, so a chain inverts at each flop and the patterns must allow for it.
set block [ord::get_db_block]
set chains [expr { [info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8 }]

# with every pin fixed at the floorplan the flow skips this placement, and
# the chains need one
set placed 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    set placed 1
    break
  }
}
if { !$placed } {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

if { [info exists ::env(SPARE_GRID)] } {
  source [file join [file dirname [info script]] spares.tcl]
}

set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL" } {
    set box [$inst getBBox]
    lappend flops [list $inst [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
      [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 930 "$count scan flops for $chains chains"
}

# rows of flops are walked in bands of this height, alternating direction
set band 5.4

proc scan_band_order { flops band descending } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr { int(floor($y / $band)) }]
    lappend keyed [list $row $x $flop]
  }
  set rows [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  if { $descending } {
    set rows [lreverse $rows]
  }
  set ordered {}
  set east 0
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -real -index 1 $members]
    if { $east } {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 2]
    }
    set east [expr { !$east }]
  }
  return $ordered
}

proc scan_port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 931 "no port $name"
  }
  return $bterm
}

proc scan_drop_dangling { net } {
  # remove the tie or buffer that drove an old scan output, if nothing else reads it
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "" } {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set by_x [lsort -real -index 1 $flops]
set report [file join $::env(REPORTS_DIR) 3_scan_chains.rpt]
set out [open $report w]
for { set k 0 } { $k < $chains } { incr k } {
  set first [expr { ($k * $count) / $chains }]
  set last [expr { (($k + 1) * $count) / $chains - 1 }]
  set strip [lrange $by_x $first $last]
  set half [expr { [llength $strip] / 2 }]
  set down [scan_band_order [lrange $strip 0 [expr { $half - 1 }]] $band 1]
  set up [scan_band_order [lrange $strip $half end] $band 0]
  set order [concat $down $up]

  set source [[scan_port "scan_in\[$k\]"] getNet]
  if { $source eq "NULL" } {
    set source [odb::dbNet_create $block "scan_in_${k}_net"]
    [scan_port "scan_in\[$k\]"] connect $source
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if { $source eq "NULL" } {
      set source [odb::dbNet_create $block "[$inst getName]_qn"]
      $output connect $source
    }
  }

  set port [scan_port "scan_out\[$k\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $source
  if { $old ne "NULL" } {
    scan_drop_dangling $old
  }
  puts $out "chain $k length [llength $order] first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
}
close $out
puts "scan: $count flops stitched into $chains chains by location (see $report)"
