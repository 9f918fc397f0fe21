source /opt/signoff/sdc.tcl

# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# shifting: scan_en selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

# test_mode is 1 for the whole test and holds every clock gate open, but it gets no case analysis.
# Held at 1, it makes the condition of the ICGx2 conditional fall arc true, and an OpenSTA-based timer
# then disables the gate's unconditional arc, the only one that passes a rising edge, so every gated
# register is left unclocked. Left free, the gate passes clk with its own delay, as it does when open,
# and test_mode is timed like the other inputs.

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

# every port but scan_en, half the period on each side
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
