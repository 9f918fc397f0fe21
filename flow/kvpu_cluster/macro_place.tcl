source [file join [file dirname [info script]] .. scripts floorplan_util.tcl]

# four local banks of two macros each stand between the lanes, as two pairs
# that face each other across a crossbar channel
set macros [fp_insts_of_master fakeram7_256x32]
if { [llength $macros] != 8 } {
  utl::error FLW 910 "expected 8 fakeram7_256x32, found [llength $macros]"
}
set banks [dict create]
foreach inst $macros {
  set bank [fp_index_before [$inst getName] u_macro]
  dict lappend banks $bank $inst
}
set bank_ids [lsort -integer [dict keys $banks]]
if { [llength $bank_ids] != 4 } {
  utl::error FLW 911 "macro names give banks {$bank_ids}, expected four"
}

set master [[lindex $macros 0] getMaster]
set width [fp_um [$master getWidth]]
set height [fp_um [$master getHeight]]
lassign [fp_core] core_lx core_ly core_ux core_uy
set site [fp_site_width]
set halo_x $::env(MACRO_ROWS_HALO_X)

# a channel holds the crossbar's bank side and about five hold buffers on
# each of the 43 inputs of the four macro pin edges that face it
set channel [fp_snap 12.96 $site]

# the first half of the lanes goes west of the banks and the rest east, so
# the banks stand where they split the free width in that ratio
set lanes [llength [fp_copy_indexes u_lane/]]
set west_share [expr { $lanes > 0 ? double(($lanes + 1) / 2) / $lanes : 0.5 }]
set gap [expr { 2 * $halo_x }]
set span [expr { 4 * $width + 2 * $channel + $gap }]
set x0 [fp_snap [expr { $core_lx + ($core_ux - $core_lx - $span) * $west_share }] $site]
set x1 [fp_snap [expr { $x0 + $width + $channel }] $site]
# the two inner banks stand back to back, with no row between them
set x2 [fp_snap [expr { $x1 + $width + $gap }] $site]
set x3 [fp_snap [expr { $x2 + $width + $channel }] $site]

# flush with the south edge, so that no short row strip is left below them;
# 2.16 um keeps the M4 pins on track and the macros on the row grid
set y0 [fp_snap_up $core_ly 2.16]
# the pair of a bank stands 2.16 um apart: abutting, the upper macro's lowest
# M4 pin lay 48 nm from the lower one's obstruction, and the router could
# reach it only against the spacing rule
set pair_gap 2.16
if { $y0 + 2 * $height + $pair_gap > $core_uy || $x0 < $core_lx || $x3 + $width > $core_ux } {
  utl::error FLW 913 "the banks do not fit in the core ($core_lx $core_ly $core_ux $core_uy)"
}

# pins are on the left edge in R0, so MY turns them east
set columns [list [list $x0 MY] [list $x1 R0] [list $x2 MY] [list $x3 R0]]
foreach bank $bank_ids column $columns {
  lassign $column x orient
  set low {}
  set high {}
  foreach inst [dict get $banks $bank] {
    if { [string match *low* [$inst getName]] } {
      lappend low $inst
    } else {
      lappend high $inst
    }
  }
  set y $y0
  foreach inst [concat $low $high] {
    fp_place_macro $inst $x $y $orient
    set y [expr { $y + $height + $pair_gap }]
  }
}
