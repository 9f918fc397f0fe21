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

# ports to and from the top, half the period on each side
# scan_en and test_mode are left free and timed like the rest, so that shift paths are timed and
# repaired for hold at the func period along with the functional ones
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.5 * $period}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
