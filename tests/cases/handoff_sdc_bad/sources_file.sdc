source /opt/signoff/sdc.tcl

create_clock -name clk -period 847 [get_ports clk]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.5 * 847}] [get_ports d]
set_output_delay {*}$outside -max [expr {0.5 * 847}] [get_ports q]
