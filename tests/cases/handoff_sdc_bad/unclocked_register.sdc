current_design pair
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_case_analysis 1 [get_ports {test_mode}]
set_input_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r_first/CLK}] [get_ports {d}]
set_output_delay 5000.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r_first/CLK}] [get_ports {q}]
