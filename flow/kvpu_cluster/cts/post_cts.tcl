source [file join $::env(KVPU_ROOT) flow clock clock_report.tcl]
source [file join $::env(KVPU_ROOT) flow clock macro_pins_on.tcl]

# port delays from the tree's mean arrival, then repair
set ::clock_tree_built 1
source $::env(KVPU_LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report [file join $::env(REPORTS_DIR) 4_cts_clock_pre_repair.rpt]

# spare flops are sinks of the tree by now and can be kept from repair
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
clock_report [file join $::env(REPORTS_DIR) 4_cts_clock.rpt]
source [file join $::env(KVPU_ROOT) flow clock path_reports.tcl]
path_reports 4_cts
