# the release 1.2 grade cluster budgets of the pins above (written SDC of the cluster, cut to four ports)
set_input_delay 520.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane/e2_saturate$_DFF_P_/CLK}] [get_ports {op_data[15]}]
set_output_delay 576.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane/e2_saturate$_DFF_P_/CLK}] [get_ports {op_ready}]
set_output_delay 560.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane/e2_saturate$_DFF_P_/CLK}] [get_ports {smem_rsp_ready}]
set_output_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_lane/e2_saturate$_DFF_P_/CLK}] [get_ports {status_error}]
