# setup repair on the routed database, with extracted parasitics at both
# corners; only the nets whose pins change are routed again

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set_dont_use $::env(DONT_USE_CELLS)

set before [worst_slack -max]
puts [format "eco: setup %.1f ps, hold %.1f ps before" $before [worst_slack -min]]
if { $before >= $::env(ECO_SETUP_MARGIN) } {
  puts "eco: nothing to repair"
  write_db $::env(ECO_DB_OUT)
  exit
}

# fill cells make room for the new cells and come back afterwards; the
# standing cells are locked, so that only new and resized cells move
set block [ord::get_db_block]
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}
remove_fillers
set cells_before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
foreach inst $locked {
  if { [[$inst getMaster] getName] ne [lindex [dict get $cells_before [$inst getName]] 0] } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are taken up again
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]] } {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name]
       && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set touched [$net getName] $net
    }
  }
}
set moved 0
dict for {name net} $touched {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr moved
}
puts "eco: $moved nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_DB_OUT)

estimate_parasitics -global_routing
puts [format "eco: setup %.1f ps, hold %.1f ps after, on global-route estimates for the new nets" \
  [worst_slack -max] [worst_slack -min]]
