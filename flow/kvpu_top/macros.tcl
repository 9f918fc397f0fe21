source [file join [file dirname [info script]] .. scripts floorplan_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# clusters
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvpu_cluster"
      && [regexp {u_cluster(\d)} [$inst getName] -> index]} {
    dict set clusters $index $inst
  }
}
if {[dict size $clusters] != 4} {
  utl::error FLW 101 "expected four kvpu_cluster instances, found [dict size $clusters]"
}
set cluster_master [[dict get $clusters 0] getMaster]
set cluster_w [expr {double([$cluster_master getWidth]) / $dbu}]
set cluster_h [expr {double([$cluster_master getHeight]) / $dbu}]

# the spine is what the two cluster rows leave of the die height
set spine_y0 $cluster_h
set spine_y1 [expr {$die_h - $cluster_h}]
# east clusters on the M5 track grid, so that their pins meet the top's
# tracks; this may leave a sliver at the die edge
set m5_pitch [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]
set east_x [expr {floor(($die_w - $cluster_w) / $m5_pitch + 1e-6) * $m5_pitch}]

# north row mirrored about the x axis so that every port edge faces the spine
foreach {index x y orient} [list \
    0 0.0 $spine_y1 MX \
    1 $east_x $spine_y1 MX \
    2 0.0 0.0 R0 \
    3 $east_x 0.0 R0] {
  place_macro -macro_name [[dict get $clusters $index] getName] \
    -location [list $x $y] -orientation $orient -exact
}

# rows only in the spine, so the channels between the clusters carry wires
# alone and get no taps
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($spine_y0 * $dbu) || [$box yMax] > round($spine_y1 * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# shared banks, in bank order
set banks {}
foreach inst [fp_insts_of_master fakeram_256x128] {
  lappend banks [list [fp_index_before [$inst getName] u_macro] $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  utl::error FLW 102 "expected eight fakeram_256x128 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0 1] getMaster]
set bank_w [expr {double([$bank_master getWidth]) / $dbu}]
set bank_h [expr {double([$bank_master getHeight]) / $dbu}]

# The banks stand upright in one row across the middle of the spine, leaving
# bands above and below them for east-west wires on M2 and M4; M6 runs over
# them. They go in pairs whose pin edges face a shared channel, which holds
# the pin escape to M5, the hold buffers (about five an input) and the banks'
# share of the crossbar, sized here at 60% density over the bank height.
# Back-to-back neighbours keep only the halo. Placed against the north edge,
# the row left the north clusters' port wiring no band and overflowed M6 over
# the banks' upper half.
set halo $::env(MACRO_ROWS_HALO_X)
set crossbar_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_xbar/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set crossbar_area [expr {$crossbar_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set pin_channel [expr {max(12.0, ceil(2 * $crossbar_area / [llength $banks] / ($bank_h * 0.6)))}]
set pair_w [expr {2 * $bank_w + $pin_channel}]
set row_w [expr {4 * $pair_w + 3 * 2 * $halo}]
set row_x0 [expr {($die_w - $row_w) / 2}]
set bank_y [expr {$spine_y0 + ($spine_y1 - $spine_y0 - $bank_h) / 2}]

set x $row_x0
foreach pair {0 1 2 3} {
  set west [lindex $banks [expr {2 * $pair}] 1]
  set east [lindex $banks [expr {2 * $pair + 1}] 1]
  place_macro -macro_name [$west getName] -location [list $x $bank_y] -orientation MY
  place_macro -macro_name [$east getName] \
    -location [list [expr {$x + $bank_w + $pin_channel}] $bank_y] -orientation R0
  set x [expr {$x + $pair_w + 2 * $halo}]
}

foreach inst [concat [dict values $clusters] [lmap bank $banks {lindex $bank 1}]] {
  $inst setPlacementStatus FIRM
}

puts [format "spine %.3f to %.3f (%.3f high), bank row %.3f to %.3f, pin channels %.1f (crossbar %.0f um2)" \
  $spine_y0 $spine_y1 [expr {$spine_y1 - $spine_y0}] $row_x0 [expr {$row_x0 + $row_w}] $pin_channel $crossbar_area]
