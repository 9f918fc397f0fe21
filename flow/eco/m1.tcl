# metal-only ECO of the routed revision A top for ERROR bit 5, from spare
# cells of groups g1, g2, dispatch and lite, with no cell added, removed,
# moved or resized

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

proc eco_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 401 "no instance $name"
  }
  return $inst
}

proc eco_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 402 "no net $name"
  }
  return $net
}

# cells and connections before
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set nets_before [$net getName] [lsort $pins]
}

# spare pins and the nets they join, new where the name is free
set rewire {}

# the drop, in group g1 beside the head logic
# the flop captures from the clk_lite enable registers, whose clock arrives
# about 90 ps ahead of its own at the fast corner, so two spare buffers
# lengthen its D net for hold
lappend rewire {*}{
  spare_g1_mux_0 A1 u_dispatch/_05134_
  spare_g1_mux_0 A2 _2950_
  spare_g1_mux_0 B1 u_dispatch/_05126_
  spare_g1_mux_0 B2 _2949_
  spare_g1_mux_0 Y eco_target_0_or_3
  spare_g1_aoi22_0 A1 u_dispatch/_06702_
  spare_g1_aoi22_0 A2 _2955_
  spare_g1_aoi22_0 B1 u_dispatch/_05116_
  spare_g1_aoi22_0 B2 net16969
  spare_g1_aoi22_0 Y eco_no_target_1_2
  spare_g1_nor2_0 A eco_target_0_or_3
  spare_g1_nor2_0 B net972
  spare_g1_nor2_0 Y eco_no_target_0_3
  spare_g1_nand2_0 A eco_no_target_0_3
  spare_g1_nand2_0 B eco_no_target_1_2
  spare_g1_nand2_0 Y eco_target_any
  spare_g1_nor2_1 A u_dispatch/_08841_
  spare_g1_nor2_1 B eco_target_any
  spare_g1_nor2_1 Y eco_op_dropped_early
  spare_g1_buf_0 A eco_op_dropped_early
  spare_g1_buf_0 Y eco_op_dropped_late
  spare_g1_buf_1 A eco_op_dropped_late
  spare_g1_buf_1 Y eco_op_dropped_next
  spare_g1_ff_0 D eco_op_dropped_next
}

# ERROR bit 5
# its flop captures core_data bit 5 from clk_lite in the same way, so its D
# net runs through the dispatch group's buffer
lappend rewire {*}{
  spare_g1_inv_0 A spare_g1_ff_1_qn
  spare_g1_inv_0 Y eco_error5
  spare_g1_oai21_0 A1 u_lite_regs/net14069
  spare_g1_oai21_0 A2 spare_lite_fflite_2_qn
  spare_g1_oai21_0 B eco_error5
  spare_g1_oai21_0 Y eco_error5_lost
  spare_g1_aoi21_0 A1 spare_g1_ff_0_qn
  spare_g1_aoi21_0 A2 eco_error5_lost
  spare_g1_aoi21_0 B net983
  spare_g1_aoi21_0 Y eco_error5_early
  spare_dispatch_buf_0 A eco_error5_early
  spare_dispatch_buf_0 Y eco_error5_next
  spare_g1_ff_1 D eco_error5_next
}

# IRQ_STATUS bit 1 event
lappend rewire {*}{
  spare_g1_inv_1 A net22638
  spare_g1_inv_1 Y eco_decerr_event_n
  spare_g1_nand2_1 A eco_decerr_event_n
  spare_g1_nand2_1 B spare_g1_ff_0_qn
  spare_g1_nand2_1 Y eco_error_event_4_5
}

# lite_wdata[5] on clk_lite
lappend rewire {*}{
  spare_g2_buf_1 A lite_wdata[5]
  spare_g2_buf_1 Y eco_lite_wdata5
  spare_lite_fflite_0 D eco_lite_wdata5
  spare_lite_aoi22_0 A1 u_lite_regs/_1076_
  spare_lite_aoi22_0 A2 spare_lite_fflite_0_qn
  spare_lite_aoi22_0 B1 u_lite_regs/_1074_
  spare_lite_aoi22_0 B2 spare_lite_fflite_1_qn
  spare_lite_aoi22_0 Y eco_write_data5_next
  spare_lite_fflite_1 D eco_write_data5_next
  spare_lite_oai22_0 A1 net5438
  spare_lite_oai22_0 A2 spare_lite_fflite_2_qn
  spare_lite_oai22_0 B1 net22744
  spare_lite_oai22_0 B2 spare_lite_fflite_1_qn
  spare_lite_oai22_0 Y eco_core_data5_next
  spare_lite_fflite_2 D eco_core_data5_next
}

# ERROR bit 5 read
lappend rewire {*}{
  spare_g2_nor2_0 A net23703
  spare_g2_nor2_0 B spare_g1_ff_1_qn
  spare_g2_nor2_0 Y eco_error5_read
  spare_g2_mux_0 A1 u_lite_regs/_0433_
  spare_g2_mux_0 A2 u_lite_regs/_0433_
  spare_g2_mux_0 B1 eco_error5_read
  spare_g2_mux_0 B2 eco_error5_read
  spare_g2_mux_0 Y eco_read_value5
}

# standing logic pins that move
set splice {
  u_lite_regs/_1480_ E net22638 eco_error_event_4_5
  u_lite_regs/_1328_ B2 u_lite_regs/_0433_ eco_read_value5
}

# spares still unused
foreach {name pin target} $rewire {
  set iterm [[eco_inst $name] findITerm $pin]
  set net [$iterm getNet]
  if { [$iterm isOutputSignal] } {
    if { $net ne "NULL" } {
      utl::error FLW 403 "$name/$pin already drives [$net getName]"
    }
  } elseif { $pin ne "D" && $net ne "NULL" && ![string match spare_*_tie0 [$net getName]] } {
    utl::error FLW 404 "$name/$pin is on [$net getName], not on its tie"
  } elseif { $pin eq "D" && ([$net getName] ne "[lindex [split $name _] 0]_[lindex [split $name _] 1]_tie0") } {
    utl::error FLW 405 "$name/D is on [$net getName], not on its group's tie"
  }
}
foreach {name pin from to} $splice {
  set net [[[eco_inst $name] findITerm $pin] getNet]
  if { $net eq "NULL" || [$net getName] ne $from } {
    utl::error FLW 406 "$name/$pin is not on $from"
  }
}

global_route -start_incremental

# spares and tie nets are don't-touch since placement, so the flag is
# lifted while their pins move and set again before the database is written
set touched [dict create]
set held {}
foreach {name pin target} $rewire {
  set inst [eco_inst $name]
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    if { [$old isDoNotTouch] } {
      $old setDoNotTouch 0
      lappend held $old
    }
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set net [$block findNet $target]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $target]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict set touched $target $net
}
foreach {name pin from to} $splice {
  set iterm [[eco_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_net $to]
  dict set touched $from [eco_net $from]
  dict set touched $to [eco_net $to]
}
foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# only connections changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name]
       || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    incr changed
  }
}
if { $changed || [dict size $cells_before] != [llength [$block getInsts]] } {
  utl::error FLW 407 "$changed cells changed, [dict size $cells_before] before and [llength [$block getInsts]] after"
}

set connections 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins] } {
    if { ![dict exists $touched $name] } {
      utl::error FLW 408 "net $name changed without being listed"
    }
    incr connections
  }
}
puts "eco: [expr {[llength $rewire] / 3}] spare pins and [expr {[llength $splice] / 4}] logic pins moved, $connections nets changed"

set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  puts "eco: route again $name"
}
puts "eco: $rerouted nets to route again"

# signals on M2 to M7, below the supply grid
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_placement -verbose
write_db $::env(ECO_DB_OUT)
