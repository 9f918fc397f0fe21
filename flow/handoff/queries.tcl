# every object query records in ::unmatched each of its patterns that matches
# nothing, so that a constraint left without objects shows

set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::sta::$query ::sta::matched_$query
  proc ::sta::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::sta::matched_QUERY {*}$args]]
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {[llength $patterns] > 1} {
      foreach pattern $patterns {
        if {[llength [uplevel 1 [list ::sta::matched_QUERY -quiet {*}$options $pattern]]] == 0} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    } elseif {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
  rename ::$query {}
  interp alias {} ::$query {} ::sta::$query
}
