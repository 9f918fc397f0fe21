create_clock -name clk -period 400 [get_ports clk]
set_input_delay 0 -clock clk [get_ports op_*]
set_input_delay 0 -clock clk [get_ports no_such_port]
set_false_path -from [get_cells no_such_register]
