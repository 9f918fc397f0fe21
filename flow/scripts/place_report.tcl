# setup after detailed placement, with placement parasitics; WNS and TNS
# take every corner loaded, where the slow one binds, the paths the slow one
estimate_parasitics -placement
set folder $::env(REPORTS_DIR)

set corner [lindex $::env(CORNERS) 0]
report_worst_slack -max -digits 1 > [file join $folder 3_place_wns.rpt]
report_tns -max -digits 1 > [file join $folder 3_place_tns.rpt]
report_checks -path_delay max -scenes $corner -group_path_count 20 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
  > [file join $folder 3_place_paths_${corner}.rpt]
report_checks -path_delay max -scenes $corner -group_path_count 500 -format end -digits 1 \
  > [file join $folder 3_place_ends_${corner}.rpt]
report_design_area > [file join $folder 3_place_area.rpt]
