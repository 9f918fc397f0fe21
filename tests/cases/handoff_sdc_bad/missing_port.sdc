current_design pair
create_clock -name clk -period 847.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 423.5000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {r_first/CLK}] [get_ports {d}]
set_input_delay 423.5000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {r_first/CLK}] [get_ports {d_valid}]
set_output_delay 423.5000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {r_first/CLK}] [get_ports {q}]
