# the reset ports' maximum-delay paths in a flat session of the top with its
# routed clusters

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(FLAT_TOP_SPEF)
foreach inst [get_cells *] {
  if { [get_property $inst ref_name] eq $::env(FLAT_BLOCK) } {
    read_spef -path [get_full_name $inst] $::env(FLAT_BLOCK_SPEF)
  }
}

set ports {rst_lite_n rst_n}
set out [open $::env(RESET_REPORT) w]
puts $out "corner $::env(FLAT_CORNER)"
puts $out "sdc $::env(FLAT_SDC)"

# The reset paths form a group of their own, which report_checks lists
# ahead of the clock groups, so its first path need not be the worst.
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
puts $out [format "setup_wns_ps %.1f from %s to %s" [get_property $worst slack] \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

# every clear pin that a reset port reaches, its delay split into cells and
# wires, the port's own step counted as a cell because it is the SDC's
# driving cell
proc reset_ends { port } {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 \
    -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "reset paths: no constrained path from $port"
  }
  return $paths
}
proc split_delay { path } {
  set cells 0.0
  set wires 0.0
  set buffers 0
  set previous 0.0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } {
      set cells [expr {$cells + $arrival - $previous}]
    } elseif { [get_property $pin direction] eq "output" } {
      set cells [expr {$cells + $arrival - $previous}]
      incr buffers
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [list $previous $cells $wires $buffers]
}
foreach port $ports {
  foreach path [reset_ends $port] {
    set end [get_property $path endpoint]
    lassign [split_delay $path] arrival cells wires buffers
    set slack [get_property $path slack]
    puts $out [format "path %s %s arrival_ps %.1f cells_ps %.1f wires_ps %.1f buffers %d required_ps %.1f slack_ps %.1f" \
      $port [get_full_name $end] $arrival $cells $wires $buffers [expr {$arrival + $slack}] $slack]
    set clock [get_pins -of_objects [get_cells -of_objects $end] -filter "direction == input && is_clock"]
    puts $out [format "clock %s arrival_ps %.1f slew_ps %.1f" [get_full_name $clock] \
      [get_property $clock arrival_max_rise] [get_property $clock slew_max_rise]]
  }
}

file delete $::env(RESET_REPORT).paths $::env(RESET_REPORT).nets $::env(RESET_REPORT).worst
foreach port $ports {
  report_checks -from [get_ports $port] -path_delay max -fields {slew cap input_pins fanout} \
    -digits 1 >> $::env(RESET_REPORT).paths
  report_checks -from [get_ports $port] -path_delay max -fields {slew cap input_pins fanout} \
    -digits 1 -format full_clock_expanded >> $::env(RESET_REPORT).paths
}

# the worst path of each group, the worst of all first
report_checks -path_delay max -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 \
  -format full_clock_expanded > $::env(RESET_REPORT).worst

# every net on the worst paths, with its parasitics
set nets {}
foreach port $ports {
  foreach point [get_property [lindex [reset_ends $port] 0] points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "input" && ![get_property $pin is_port] } {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
foreach net [lsort -unique $nets] {
  report_net -digits 4 $net >> $::env(RESET_REPORT).nets
}

# the same paths with the derates taken off
unset_timing_derate
foreach port $ports {
  foreach path [reset_ends $port] {
    lassign [split_delay $path] arrival
    puts $out [format "underated %s %s arrival_ps %.1f slack_ps %.1f" $port \
      [get_full_name [get_property $path endpoint]] $arrival [get_property $path slack]]
  }
}

close $out
puts [read [set in [open $::env(RESET_REPORT)]]]
close $in
