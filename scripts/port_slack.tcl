# worst setup slack of the AXI4 and operation-link port paths by class, at
# one corner on the routed database and its parasitics
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_db $::env(PORT_DB)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

set classes {
  axi_input {axi_* input}
  axi_output {axi_* output}
  link_input {op_* input}
  link_output {op_* output}
}
set out [open $::env(PORT_REPORT) w]
foreach {class selection} $classes {
  lassign $selection pattern direction
  set ports [get_ports $pattern -filter "direction == $direction"]
  if { $direction eq "input" } {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
  }
  if { [llength $paths] == 0 } {
    error "port slack: no timed path of $class"
  }
  set path [lindex $paths 0]
  puts $out [format "%-12s %8.1f  %s -> %s" $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
