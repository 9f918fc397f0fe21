# the top's share of the period at the clusters' pins, and their slack, by
# port group, at the slow corner in func mode; times count from the mean
# clock arrival at the cluster's registers, as the cluster's budgets do
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set period [get_property [get_clocks clk] period]
set insertion $::env(CLUSTER_INSERTION_PS)
# the SDC's setup uncertainty, 3% of the period rounded up to 0.1 ps
set uncertainty [expr { (3 * int(round($period)) + 9) / 10 / 10.0 }]

proc late_arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if { ![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late] } {
    error "cluster shares: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

set groups [dict create]
set rows {}
set copies 0
foreach inst [get_cells -filter "ref_name == kvpu_cluster" *] {
  incr copies
  set name [get_full_name $inst]
  set clock [expr { [late_arrival [get_pins $name/clk]] + $insertion }]
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin name]
    if { $port eq "clk" } {
      continue
    }
    # an input's arrival is the top's share of the period; an output's share
    # is what the top's path from the pin takes of the period less the slack
    set direction [get_property $pin direction]
    if { $direction eq "input" } {
      set paths [find_timing_paths -to $pin -path_delay max]
    } else {
      set paths [find_timing_paths -from $pin -path_delay max]
    }
    if { [llength $paths] == 0 } {
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set group "[regsub {\[[0-9]+\]$} $port ""] ($direction)"
    if { $direction eq "input" } {
      set arrival [expr { [get_property $path arrival] - $clock }]
    } else {
      set arrival [expr { $period - $uncertainty - $slack - ([get_property $pin arrival_max] - $clock) }]
    }
    lappend rows [list $group $direction [get_full_name $pin] $arrival $slack]
    if { ![dict exists $groups $group] } {
      dict set groups $group [list 0 -1e9 1e9 ""]
    }
    lassign [dict get $groups $group] count worst_arrival worst_slack worst_pin
    incr count
    if { $arrival > $worst_arrival } {
      set worst_arrival $arrival
      set worst_pin [get_full_name $pin]
    }
    set worst_slack [expr { min($worst_slack, $slack) }]
    dict set groups $group [list $count $worst_arrival $worst_slack $worst_pin]
  }
}
if { $copies == 0 } {
  error "cluster shares: no kvpu_cluster instance"
}

set out [open $::env(REPORT) w]
puts $out [format "period %.1f ps, cluster register insertion %.1f ps, %d copies" $period $insertion $copies]
puts $out [format "%-28s %6s %10s %7s %10s  %s" group pins top_ps share slack latest]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count arrival slack pin
  puts $out [format "%-28s %6d %10.1f %6.1f%% %10.1f  %s" $group $count $arrival \
    [expr { 100.0 * $arrival / $period }] $slack $pin]
}
close $out

# every pin's share, for the check against the cluster's budgets
set out [open $::env(REPORT).tsv w]
puts $out [format "# period %.1f" $period]
foreach row $rows {
  lassign $row group direction pin arrival slack
  puts $out [format "%s\t%s\t%s\t%.1f\t%.1f" $group $direction $pin $arrival $slack]
}
close $out
