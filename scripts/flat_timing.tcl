# flat timing of the top with its routed clusters at one corner and in one
# mode, and the clock insertion at every register of both levels

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
# the port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# parasitics: the top's own, then each copy of the block at its path
read_spef $::env(FLAT_TOP_SPEF)
set copies {}
foreach inst [get_cells *] {
  if { [get_property $inst ref_name] eq $::env(FLAT_BLOCK) } {
    lappend copies [get_full_name $inst]
  }
}
if { [llength $copies] == 0 } {
  error "flat timing: no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
}
foreach path $copies {
  read_spef -path $path $::env(FLAT_BLOCK_SPEF)
}

set out [open $::env(FLAT_REPORT) w]
puts $out "corner $::env(FLAT_CORNER)"
puts $out "mode $::env(FLAT_MODE)"
puts $out "block_copies [llength $copies]"

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $out [format "setup_wns_ps %.1f" $setup]
puts $out [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $out [format "hold_wns_ps %.1f" $hold]
puts $out [format "hold_tns_ps %.1f" [total_negative_slack -min]]

# The reset ports' group is listed ahead of the clock groups, so the paths
# are sorted by slack and the worst is named, or the first path read would
# be a reset wire whatever its slack.
foreach {check sense} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $sense -sort_by_slack] 0]
  puts $out [format "%s_worst_path %s %s" $check [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $sense -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $::env(FLAT_REPORT).${check}_paths
}

# late arrival of the rising clock at a pin, and the clock's name
proc late_arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { ![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late] } {
    error "flat timing: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $clock $late]
}

# insertion at every register, the block copies' registers counted from the
# clock port and from the copy's own clock pin
set worst [dict create]
proc keep_worst { key value pin } {
  upvar worst worst
  if { ![dict exists $worst $key] || [lindex [dict get $worst $key] 0] < $value } {
    dict set worst $key [list $value [get_full_name $pin]]
  }
}
# the timer has no arrival at a hierarchical pin, so a copy's clock counts
# from the top's cell that drives its clock pin, wire to the pin included
set block_clock [dict create]
foreach path $copies {
  set driver ""
  foreach net [get_nets -of_objects [get_pins $path/$::env(FLAT_BLOCK_CLOCK_PIN)]] {
    foreach pin [get_pins -of_objects $net] {
      if { [get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical] } {
        set driver $pin
      }
    }
  }
  if { $driver eq "" } {
    error "flat timing: no cell drives the clock pin of $path"
  }
  dict set block_clock $path [lindex [late_arrival $driver] 1]
}
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if { [string match ICG* $cell] || [string match fakeram* $cell] } {
    continue
  }
  lassign [late_arrival $pin] clock late
  incr registers
  keep_worst "${clock}_register" $late $pin
  set name [get_full_name $pin]
  foreach path $copies {
    if { [string first "$path/" $name] == 0 } {
      keep_worst block_register [expr { $late - [dict get $block_clock $path] }] $pin
    }
  }
}
puts $out "registers $registers"
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] value pin
  puts $out [format "insertion_%s_max_ps %.1f %s" $key $value $pin]
}

# limits
set failed 0
proc judge { name value limit sense } {
  upvar out out failed failed
  set ok [expr { $sense eq "min" ? $value >= $limit : $value <= $limit }]
  puts $out [format "%s %s %.1f %s %.1f" [expr { $ok ? "PASS" : "FAIL" }] $name $value \
    [expr { $sense eq "min" ? ">=" : "<=" }] $limit]
  if { !$ok } {
    incr failed
  }
}
judge setup_wns_ps $setup 0 min
judge hold_wns_ps $hold 0 min
# the reset wires, held to their maximum delay
set reset_ports [expr { [info exists ::env(FLAT_RESET_PORTS)] ? $::env(FLAT_RESET_PORTS) : "" }]
set reset_report [open $::env(FLAT_REPORT).reset_paths w]
close $reset_report
foreach port $reset_ports {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max]
  if { [llength $paths] == 0 } {
    error "flat timing: no timed path from $port"
  }
  set path [lindex $paths 0]
  judge reset_${port}_slack_ps [get_property $path slack] 0 min
  puts $out "reset_${port}_endpoint [get_full_name [get_property $path endpoint]]"
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $::env(FLAT_REPORT).reset_paths
}
foreach {key limit} $::env(FLAT_INSERTION_LIMITS) {
  if { ![dict exists $worst $key] } {
    error "flat timing: no register of $key found"
  }
  judge insertion_${key}_max_ps [lindex [dict get $worst $key] 0] $limit max
}
puts $out [expr { $failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS" }]
close $out
set text [read [set in [open $::env(FLAT_REPORT)]]]
close $in
puts $text
if { $failed } {
  exit 1
}
