# the worst setup paths at the first corner and hold paths at the second
proc path_reports { stage } {
  set corner [lindex $::env(CORNERS) 0]
  report_checks -path_delay max -scenes $corner -group_path_count 20 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
    > [file join $::env(REPORTS_DIR) ${stage}_paths_${corner}.rpt]
  set corner [lindex $::env(CORNERS) 1]
  report_checks -path_delay min -scenes $corner -group_path_count 20 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
    > [file join $::env(REPORTS_DIR) ${stage}_hold_paths_${corner}.rpt]
}
