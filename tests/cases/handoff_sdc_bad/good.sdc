current_design pair
create_clock -name clk -period 847.0000 [get_ports {clk}]
set_clock_uncertainty -setup 25.5000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r_first/CLK}] [get_ports {d}]
set_input_delay 423.5000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r_first/CLK}] [get_ports {d}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r_first/CLK}] [get_ports {q}]
set_output_delay 423.5000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r_first/CLK}] [get_ports {q}]
set_load -pin_load 10.0000 [get_ports {q}]
# hold from r_second is left to the receiver of q
set_false_path -hold\
    -from [list [get_pins {r_second/CLK}]]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
