# metal-only ECO of the routed top of either revision after m1.tcl, so that
# STATUS bit 5 holds while a taken AXI4 address waits in the port's input
# register, from spare cells of group g5, with no cell added, removed, moved
# or resized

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

# an AXI4 address taken at the last edge: aw_push or ar_push from the QN of
# the port registers, gated by the core reset as the registers' own inputs are
lappend rewire {*}{
  spare_g5_oai22_0 A1 u_axi_port/_02420_
  spare_g5_oai22_0 A2 u_axi_port/_02421_
  spare_g5_oai22_0 B1 u_axi_port/_02422_
  spare_g5_oai22_0 B2 u_axi_port/_02423_
  spare_g5_oai22_0 Y eco_address_taken
  spare_g5_aoi21_0 A1 net3582
  spare_g5_aoi21_0 A2 eco_address_taken
  spare_g5_aoi21_0 B u_axi_port/_08597_
  spare_g5_aoi21_0 Y eco_burst_idle_next
  spare_g5_inv_0 A eco_burst_idle_next
  spare_g5_inv_0 Y eco_burst_active_next
}

# standing logic pins that move
set splice {
  u_axi_port/burst_active$_DFF_P_ D u_axi_port/_08597_ eco_burst_active_next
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
