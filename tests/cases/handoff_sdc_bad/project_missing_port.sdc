source /opt/signoff/sdc.tcl

set period 847
create_clock -name clk -period $period [get_ports clk]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {op_valid op_data_valid}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports op_data_valid]
