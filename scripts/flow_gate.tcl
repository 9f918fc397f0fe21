# a routed level at one corner and in one mode: the figures that CI holds
# against the pending list

foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_db $::env(GATE_DB)

# constraints, with each warning of an object not found or a command that
# does nothing counted as a constraint that matches nothing; the port delays
# count from the built tree's mean arrival
set ::clock_tree_built 1
set unmatched 0
with_output_to_variable sdc_log { read_sdc $::env(GATE_SDC) }
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if { [regexp -nocase {not found|does nothing|is left out|matches nothing} $line] } {
    incr unmatched
  }
}
set_propagated_clock [all_clocks]
read_spef $::env(GATE_SPEF)

set out [open $::env(GATE_REPORT) w]
puts $out "unmatched_constraints $unmatched"

with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints }
puts $setup_log
# an input port that nothing reads is listed too; those are counted apart
set unconstrained 0
set unread 0
foreach line [split $setup_log "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set port [get_ports -quiet $name]
  if { [llength $port] == 1 && [get_property $port direction] eq "input" } {
    incr unread
  } else {
    incr unconstrained
  }
}
puts $out "unconstrained_endpoints $unconstrained"
puts $out "unread_inputs $unread"

puts $out [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $out [format "hold_wns_ps %.1f" [worst_slack -min]]

# layout
set illegal [catch { check_placement -verbose } message]
puts $out "illegal_placement $illegal"
set unconnected 0
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts "supply $net: $message"
    incr unconnected
  }
}
puts $out "unconnected_supplies $unconnected"
puts $out "unrouted [expr { [design_is_routed -verbose] ? 0 : 1 }]"
close $out
set text [read [set in [open $::env(GATE_REPORT)]]]
close $in
puts $text
