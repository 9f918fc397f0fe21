source /opt/signoff/sdc.tcl

# speed grade
# KVPU_GRADE names the grade whose clk period applies, the release's when it is unset. The
# setup uncertainty is 3% of the period, rounded up to 0.1 ps.
set grade [expr {[info exists ::env(KVPU_GRADE)] ? $::env(KVPU_GRADE) : "release"}]
set period [dict get {release 847 g1250 800} $grade]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {(3 * $period + 9) / 10 / 10.0}] [get_clocks clk]

# clk_lite
# the divider's clock gate opens on every second cycle of clk, so its output rises on every second
# rising edge of clk and falls with the next falling edge: edges 1, 2 and 5 of clk. The clock is
# made on the gate's output pin because that pin is where the divided clock first exists.
set divider_gate [get_pins -hierarchical -filter "full_name =~ *clock_div*GCLK" *GCLK]
create_generated_clock -name clk_lite -source [get_ports clk] -edges {1 2 5} $divider_gate
set_clock_uncertainty -setup [expr {(6 * $period + 9) / 10 / 10.0}] [get_clocks clk_lite]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_lite}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the shared-bank macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# AXI4 port and operation link
# Revision A is built to the revision B budgets (AXI4 52% both ways, link
# inputs 50%) in the release and the grade, so that it leaves the setup slack
# that the ECO needs on these paths. Sign-off times revision A at 40% in the
# func mode. At the grade the AXI4 paths also keep what the release's pin
# move took from them (9.3 ps on the inputs, 48.9 ps on the outputs), because
# the repair leaves little beyond what it is asked for at 800 ps and the ECO
# can neither resize the clock tree nor change a flop's Vt.
set axi_share 0.52
set link_input_share 0.50
set axi_input_extra [dict get {release 0 g1250 10} $grade]
set axi_output_extra [dict get {release 0 g1250 50} $grade]
set outside [at_mean_arrival clk]
set inputs [get_ports axi_* -filter "direction == input"]
set outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max [expr {$axi_share * $period + $axi_input_extra}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$axi_share * $period + $axi_output_extra}] $outputs
set_output_delay {*}$outside -min 0 $outputs
set inputs [get_ports op_* -filter "direction == input"]
set outputs [get_ports op_* -filter "direction == output"]
set_input_delay {*}$outside -max [expr {$link_input_share * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# AXI4-Lite port
set lite_outside [at_mean_arrival clk_lite]
set inputs [get_ports lite_* -filter "direction == input"]
set outputs [delete_from_list [get_ports lite_* -filter "direction == output"] [get_ports lite_phase]]
set_input_delay {*}$lite_outside -max [expr {0.45 * 2 * $period}] $inputs
set_input_delay {*}$lite_outside -min 0 $inputs
set_output_delay {*}$lite_outside -max [expr {0.45 * 2 * $period}] $outputs
set_output_delay {*}$lite_outside -min 0 $outputs
# lite_phase is a clk register that tells the master where clk_lite rises
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports lite_phase]
set_output_delay {*}$outside -min 0 [get_ports lite_phase]

# resets
# rst_n and rst_lite_n are asserted asynchronously and reach only the clear pins of the two
# kvpu_reset_sync stages, whose release the synchronizer retimes. Their wires are held to one clk
# period, counted without clock latency, and get no hold check.
set resets [get_ports {rst_n rst_lite_n}]
set_max_delay -ignore_clock_latency $period -from $resets
set_false_path -hold -from $resets

# scan chains
# scan_en and test_mode are left free, so that shift paths are timed and repaired for hold at the
# func period along with the functional ones. They change only between shift and capture, which the
# tester spaces by a shift period, so they count from the port edge: the whole period is left for
# the enable trees down into the clusters, whose views keep half of it inside.
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
