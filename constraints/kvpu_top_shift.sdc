source /opt/signoff/sdc.tcl

# clk
# test_mode opens the divider's clock gate on every edge, so the Lite registers shift on clk through
# the gate and no divided clock is made in this mode
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# shifting: scan_en selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

# test_mode is 1 for the whole test and holds every clock gate open, but it gets no case analysis.
# Held at 1, it makes the condition of the ICGx2 conditional fall arc true, and an OpenSTA-based timer
# then disables the gate's unconditional arc, the only one that passes a rising edge, so every
# register behind a clock gate, the Lite registers among them, is left unclocked. Left free, the gate
# passes clk with its own delay, as it does when open.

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

# scan chains and test_mode
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]

# functional ports, on clk at the shares they have in the func mode
set inputs [get_ports {axi_* op_*} -filter "direction == input"]
set outputs [get_ports {axi_* op_*} -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
set inputs [get_ports lite_* -filter "direction == input"]
set outputs [get_ports lite_* -filter "direction == output"]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# resets
# rst_n and rst_lite_n are asserted asynchronously and reach only the clear pins of the two
# kvpu_reset_sync stages, whose release the synchronizer retimes. Their wires are held to one clk
# period, counted without clock latency, and get no hold check.
set resets [get_ports {rst_n rst_lite_n}]
set_max_delay -ignore_clock_latency $period -from $resets
set_false_path -hold -from $resets
