# revision B on the routed revision A top: the AXI4 pins move to the west
# edge in the DMA fabric's order, the buffers that carried them down from the
# north edge are taken out, and the nets are repaired and routed again

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# standing cells and nets, to find what the edits touch
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# the clock network may not change: its nets and drivers are held while
# the nets are repaired, and let go before the database is written
set held {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  lappend held $net
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend held [$iterm getInst]
    }
  }
}
puts "eco: [llength $held] clock nets and drivers held"

global_route -start_incremental

# spine bounds: between the clusters below it (R0) and above it (MX)
set spine_y0 0.0
set spine_y1 [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "kvpu_cluster" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    set spine_y1 [expr {min($spine_y1, double([$box yMin]) / $dbu)}]
  } else {
    set spine_y0 [expr {max($spine_y0, double([$box yMax]) / $dbu)}]
  }
}

# west pins on M4, seven tracks apart, centred on the spine, position 0 at
# the south end
set order {}
set stream [open $::env(ECO_PIN_ORDER)]
foreach line [split [read $stream] "\n"] {
  if { [string trim $line] ne "" } {
    lappend order [string trim $line]
  }
}
close $stream
set m4 [[ord::get_db_tech] findLayer M4]
set track [expr {double([$m4 getPitch]) / $dbu}]
set width [expr {double([$m4 getWidth]) / $dbu}]
set pitch [expr {7 * $track}]
set span [expr {([llength $order] - 1) * $pitch}]
set first [expr {($spine_y0 + $spine_y1 - $span) / 2}]
set first [expr {ceil(($first - $width / 2) / $track) * $track + $width / 2}]
if { $first < $spine_y0 + 2.0 || $first + $span > $spine_y1 - 2.0 } {
  utl::error FLW 301 "[llength $order] pins at $pitch um do not fit the spine from $spine_y0 to $spine_y1"
}
set inset [expr {2 * $width}]
set index 0
foreach name $order {
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 302 "the pin order names $name, which is no port"
  }
  set y [expr {$first + $index * $pitch}]
  place_pin -pin_name $name -layer M4 -location [list $inset $y] -pin_size [list [expr {2 * $inset}] $width]
  incr index
}
set axi_ports [get_ports axi_*]
if { [llength $axi_ports] != [llength $order] } {
  utl::error FLW 303 "[llength $order] pins in the order, [llength $axi_ports] AXI4 ports"
}
puts [format "eco: %d AXI4 pins on the west edge from y = %.3f to %.3f um" [llength $order] $first [expr {$first + $span}]]

# The buffers next to the AXI4 pins stand at the spine's north edge, where
# the revision A wires came down over u_cluster0, up to 125 um from the new
# pins. They are taken out, and repair buffers the nets again from the new
# pin places.
set port_buffers {}
foreach port $axi_ports {
  set net [[$block findBTerm [get_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend port_buffers [$inst getName]
    }
  }
}
set port_buffers [lsort -unique $port_buffers]
puts "eco: [llength $port_buffers] buffers on the AXI4 port nets taken out"
if { [llength $port_buffers] } {
  remove_buffers {*}$port_buffers
}

# the pin move before any repair, for the path report of the stage
write_db $::env(ECO_PINMOVE_DB)

# The new wires are repaired for slew, capacitance and length on placement
# estimates, which read other nets worse than their extracted wires do, so
# every other net is held here. Setup and hold are repaired afterwards on
# extracted parasitics.
set axi_nets [dict create]
foreach port $axi_ports {
  dict set axi_nets [[[$block findBTerm [get_name $port]] getNet] getName] 1
}
foreach net [$block getNets] {
  if { ![dict exists $axi_nets [$net getName]] && [$net getSigType] ni {POWER GROUND} } {
    lappend held $net
  }
}
foreach object $held {
  $object setDoNotTouch true
}
estimate_parasitics -placement
repair_design -verbose
foreach object $held {
  $object setDoNotTouch false
}

# Sign-off wants a buffer at every port that switches. A port whose net
# reaches logic directly once the old buffers are gone gets one beside its
# pin.
set port_buffers_added 0
foreach port $axi_ports {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set direct 1
    }
  }
  if { !$direct } {
    continue
  }
  set box [$bterm getBBox]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location [list 2.0 $y] \
    -buffer_name port_buffer -net_name port_net
  incr port_buffers_added
}
puts "eco: $port_buffers_added AXI4 ports given a buffer"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [$inst getPlacementStatus] eq "LOCKED"
       && [[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# wires of the AXI4 nets and of every net whose pins changed or moved are
# taken up again
set touched [dict create]
foreach port $axi_ports {
  set net [[$block findBTerm [get_name $port]] getNet]
  dict set touched [$net getName] $net
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]] } {
    dict set touched $name $net
  }
}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    incr added
  } elseif { [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set touched [$net getName] $net
    }
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $changed moved or resized, $removed removed"
set rerouted 0
dict for {name net} $touched {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_DB_OUT)

estimate_parasitics -global_routing
puts [format "eco: setup %.1f ps, hold %.1f ps after, on global-route estimates for the new nets" \
  [worst_slack -max] [worst_slack -min]]
