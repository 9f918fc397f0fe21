source /opt/signoff/sdc.tcl

# speed grade
# KVPU_GRADE names the grade whose clk period applies, the release's when it is unset. The
# setup uncertainty is 3% of the period, rounded up to 0.1 ps.
set grade [expr {[info exists ::env(KVPU_GRADE)] ? $::env(KVPU_GRADE) : "release"}]
set period [dict get {release 847 g1250 800} $grade]

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {(3 * $period + 9) / 10 / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# functional operation: the clock gates obey their enables and the scan flops take their data input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the local-bank macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ports to and from the top, half the period on each side by default
# The scan chain ports get the same budget, which they meet with ease, in place of a false path
# that would match no path until the chains are stitched.
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en test_mode}]]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The g1250 grade gives the groups below more of the period outside. An input's share is the top's
# latest arrival at the cluster pins in the grade's first three layouts, plus 90 ps for an edge that
# the router's coupling estimate reports as slowed (half its worst edge of 170 ps, and the first
# cell's slower response); an output's is the top's share of its paths. Each has up to 4% more, as
# much as the top's own layout moved between runs. The scan ports take 72% in and 66% out, so
# that a chain wire between two clusters gets what the two leave together beyond one period, about
# 300 ps. The top's flow holds its side of every cluster pin to these shares.
set wider_shares [dict get {
  release {}
  g1250 {input {op_* 0.65 smem_req_ready 0.53 smem_rsp_* 0.69 scan_in* 0.72}
         output {op_ready 0.72 smem_rsp_ready 0.70 smem_req_valid 0.59 scan_out* 0.66}}
} $grade]
foreach {direction shares} $wider_shares {
  foreach {pattern share} $shares {
    set ports [get_ports $pattern -filter "direction == $direction"]
    if {$direction eq "input"} {
      set_input_delay {*}$outside -max [expr {$share * $period}] $ports
    } else {
      set_output_delay {*}$outside -max [expr {$share * $period}] $ports
    }
  }
}
