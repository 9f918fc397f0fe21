# power of a global-routed top at the typical corner in func mode, with the
# timer's default activity, for comparing layouts rather than as an estimate
# of the workload
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(POWER_SDC)
source $::env(POWER_RC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

report_power -format json -digits 5 > $::env(POWER_REPORT)
report_power
puts "clk_period_ps [get_property [get_clocks clk] period]"
