source [file join [file dirname [info script]] clock_report.tcl]

# the flow's reference SDC step creates the clock anew, so the constraints
# are read again before the figures are taken on global-route parasitics
set ::clock_tree_built 1
source $::env(KVPU_CLUSTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
clock_report [file join $::env(REPORTS_DIR) 5_grt_clock.rpt]
set corner [lindex $::env(CORNERS) 0]
report_checks -path_delay max -scenes $corner -group_path_count 20 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
  > [file join $::env(REPORTS_DIR) 5_grt_paths_${corner}.rpt]
set corner [lindex $::env(CORNERS) 1]
report_checks -path_delay min -scenes $corner -group_path_count 20 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
  > [file join $::env(REPORTS_DIR) 5_grt_hold_paths_${corner}.rpt]
