source [file join [file dirname [info script]] .. scripts floorplan_util.tcl]

# macro columns, west to east
set stacks [dict create]
foreach inst [fp_insts_of_master fakeram7_256x32] {
  set box [$inst getBBox]
  set key [fp_um [$box xMin]]
  set ly [fp_um [$box yMin]]
  set uy [fp_um [$box yMax]]
  if { [dict exists $stacks $key] } {
    lassign [dict get $stacks $key] ux old_ly old_uy orient
    set ly [expr { min($ly, $old_ly) }]
    set uy [expr { max($uy, $old_uy) }]
  }
  dict set stacks $key [list [fp_um [$box xMax]] $ly $uy [$inst getOrient]]
}
set columns {}
foreach key [lsort -real [dict keys $stacks]] {
  lappend columns [list $key {*}[dict get $stacks $key]]
}
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# the first half of the lanes west of the banks, the rest east of them (0 to
# 3 and 4 to 7 at eight lanes); the queue, issue
# and block mover above the banks at the port edge, under the pins, as the
# broadcast and the beats reach every lane and bank from the middle; the
# crossbar and the banks' own logic are left free to gather at the macro pins,
# so the channels between the macro columns keep room for hold buffers.
# The legalizer takes a partial blockage for a full one, so none is used there.
lassign [fp_core] core_lx core_ly core_ux core_uy
set banks_lx [expr { [lindex $columns 0 0] - $halo_x }]
set banks_ux [expr { [lindex $columns end 1] + $halo_x }]
set band_ly [expr { [lindex $columns 0 3] + $halo_y }]

# 8.64 um either side of the banks gives the 424 pins about four M5 tracks each
set port_lx [fp_snap [expr { $banks_lx - 8.64 }] [fp_site_width]]
set port_ux [fp_snap [expr { $banks_ux + 8.64 }] [fp_site_width]]

# registers right at a port join the port edge too, wherever their module
# is; only data pins count, as clk and scan_en reach every flop
set port_flops [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] in {D Q QN} } {
      dict set port_flops [[$iterm getInst] getName] 1
    }
  }
}

set lanes [fp_copy_indexes u_lane/]
set west_lanes [expr { ([llength $lanes] + 1) / 2 }]
set west {}
set east {}
set port_edge {}
set port_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [string match *u_lane/* $name] } {
    if { [lsearch -exact $lanes [fp_index_before $name u_lane/]] < $west_lanes } {
      lappend west $inst
    } else {
      lappend east $inst
    }
  } elseif { [string match u_issue/* $name] || [string match u_block_mover/* $name]
             || [dict exists $port_flops $name] } {
    lappend port_edge $inst
    set master [$inst getMaster]
    set port_area [expr { $port_area + [fp_um [$master getWidth]] * [fp_um [$master getHeight]] }]
  }
}

# the port edge strip is as deep as its cells need at 60%; below it the
# lanes take the band over the outer banks, and the channel mouths stay
# free for the crossbar
set port_ly [expr { max($band_ly, $core_uy - $port_area / (0.6 * ($port_ux - $port_lx))) }]
set port_ly [fp_snap $port_ly 0.27]
set outer_west [expr { [lindex $columns 0 1] + $halo_x }]
set outer_east [expr { [lindex $columns end 0] - $halo_x }]
fp_add_region lanes_west [list [list $core_lx $core_ly $port_lx $core_uy] \
  [list $port_lx $core_ly $banks_lx $band_ly] [list $port_lx $band_ly $outer_west $port_ly]] $west
fp_add_region lanes_east [list [list $port_ux $core_ly $core_ux $core_uy] \
  [list $banks_ux $core_ly $port_ux $band_ly] [list $outer_east $band_ly $port_ux $port_ly]] $east
fp_add_region port_edge [list [list $port_lx $port_ly $port_ux $core_uy]] $port_edge

# north edge pins, west to east in the order that data flows through the cluster
set order [fp_ports {op_valid op_ready op_data*}]
lappend order {*}[fp_ports {smem_req_valid smem_req_ready smem_req_write smem_req_addr* smem_req_data*}]
lappend order {*}[fp_ports {clk rst_n}]
lappend order {*}[fp_ports {smem_rsp_valid smem_rsp_ready smem_rsp_data*}]
lappend order {*}[fp_ports {status_busy status_error}]
lappend order {*}[fp_ports {scan_en test_mode scan_in* scan_out*}]
set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signal_ports
  }
}
if { [llength $order] != $signal_ports } {
  utl::error FLW 912 "pin order names [llength $order] of $signal_ports signal ports"
}

# M5 runs north to south, so it reaches a north pin straight
fp_place_pins_north $order M5 $port_lx $port_ux
