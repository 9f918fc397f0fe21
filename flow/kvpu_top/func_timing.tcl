# setup at the slow corner in func mode (scan_en and test_mode held at 0),
# which the flow's own SDC leaves free for the shift paths
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)
estimate_parasitics -placement

set folder $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > [file join $folder 3_place_func_wns.rpt]
report_tns -max -digits 1 > [file join $folder 3_place_func_tns.rpt]
report_checks -path_delay max -group_path_count 10 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} -digits 1 > [file join $folder 3_place_func_paths.rpt]
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
  > [file join $folder 3_place_func_ends.rpt]

# port paths, whose slack revision B takes (AXI4 102 ps, operation link 85 ps)
set out [open [file join $folder 3_place_func_ports.rpt] w]
foreach prefix {axi op lite} {
  foreach direction {input output} {
    set ports [get_ports -quiet ${prefix}_* -filter "direction == $direction"]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
    }
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $out [format "%-5s %-7s %s" $prefix $direction $slack]
  }
}
close $out
