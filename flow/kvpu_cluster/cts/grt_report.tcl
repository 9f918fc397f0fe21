source [file join $::env(KVPU_ROOT) flow clock clock_report.tcl]
source [file join $::env(KVPU_ROOT) flow clock path_reports.tcl]

# the flow's reference SDC step creates the clock anew, so the constraints
# are read again before the figures are taken on global-route parasitics
set ::clock_tree_built 1
source $::env(KVPU_LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
clock_report [file join $::env(REPORTS_DIR) 5_grt_clock.rpt]
path_reports 5_grt
