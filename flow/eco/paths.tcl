# worst paths of a revision B top by class of port

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The database after the pin move has the moved nets unrouted, so it is read
# on placement estimates, as the ECO's repair reads it. A routed database is
# read with its extracted parasitics.
if { [info exists ::env(PATHS_SPEF)] } {
  read_spef -corner slow $::env(PATHS_SPEF)
  read_spef -corner fast $::env(PATHS_SPEF)
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set listed 10
set classes {axi_in axi_out link other}
set titles {axi_in "AXI4 in" axi_out "AXI4 out" link "link" other "other"}
set axi_in [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set link_in [get_ports {op_valid op_data*}]
set link_out [get_ports op_ready]
if { [llength $axi_in] == 0 || [llength $axi_out] == 0 || [llength $link_in] == 0 || [llength $link_out] == 0 } {
  utl::error FLW 311 "the AXI4 or link ports are missing"
}

proc port_name { pin } {
  set name [get_full_name $pin]
  if { [string first / $name] >= 0 } {
    return ""
  }
  return $name
}

proc path_class { from to } {
  if { [string match axi_* $from] } {
    return axi_in
  }
  if { [string match axi_* $to] } {
    return axi_out
  }
  if { $from eq "op_valid" || [string match op_data* $from] || $to eq "op_ready" } {
    return link
  }
  return other
}

# Every endpoint's worst path is put in its class, and each port class gets
# a search of its own as well, since an endpoint's worst path can hide a port
# path behind it. A row is {slack start end}.
proc class_paths { delay searches } {
  global classes listed
  foreach class $classes {
    dict set table $class rows {}
    dict set table $class failing 0
    dict set table $class ends 0
  }
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    utl::error FLW 312 "no timed $delay path"
  }
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class [port_name $start] [port_name $end]]
    set slack [get_property $path slack]
    dict with table $class {
      incr ends
      if { $slack < 0 } {
        incr failing
      }
      lappend rows [list $slack [get_full_name $start] [get_full_name $end]]
    }
  }
  foreach {class search} $searches {
    set found [find_timing_paths -path_delay $delay {*}$search -group_path_count $listed -endpoint_path_count 1]
    if { [llength $found] == 0 } {
      utl::error FLW 313 "no timed $delay path for $class"
    }
    dict with table $class {
      foreach path $found {
        lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  foreach class $classes {
    dict with table $class {
      set rows [lrange [lsort -real -index 0 [lsort -unique $rows]] 0 [expr {$listed - 1}]]
    }
  }
  return $table
}

set searches [list axi_in [list -from $axi_in] axi_out [list -to $axi_out] \
  link [list -from $link_in] link [list -to $link_out]]
set setup [class_paths max $searches]
set hold [class_paths min $searches]

proc worst { table class } {
  set rows [dict get $table $class rows]
  expr {[llength $rows] ? [format %.1f [lindex $rows 0 0]] : "none"}
}

set stream [open $::env(PATHS_REPORT) w]
puts $stream "$::env(PATHS_TITLE)"
puts $stream "constraints $::env(PATHS_SDC), speed grade [expr {[info exists ::env(KVPU_GRADE)] ? $::env(KVPU_GRADE) : "release"}], $parasitics"
puts $stream "failing and ends count the endpoints whose worst path falls in the class"
puts $stream ""
puts $stream [format "%-10s %10s %8s %8s %10s %8s" class setup_ps failing ends hold_ps failing]
foreach class $classes {
  puts $stream [format "%-10s %10s %8d %8d %10s %8d" $class [worst $setup $class] [dict get $setup $class failing] \
    [dict get $setup $class ends] [worst $hold $class] [dict get $hold $class failing]]
  puts [format "eco: paths %s: setup %s ps (%d of %d endpoints failing), hold %s ps" [dict get $titles $class] \
    [worst $setup $class] [dict get $setup $class failing] [dict get $setup $class ends] [worst $hold $class]]
}
foreach class $classes {
  puts $stream ""
  puts $stream "[dict get $titles $class], worst setup paths (slack ps, start -> end)"
  foreach row [dict get $setup $class rows] {
    puts $stream [format "%9.1f  %s -> %s" {*}$row]
  }
}
close $stream
