# Revision B of the specification (Late change): the AXI4 system port's
# input and output delays tighten from 40% to 52% of the clk period, and the
# operation link's inputs from 40% to 50%. Included ahead of the top's
# locked limits, since the first matching entry binds.

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 52.0]
output_pct = [0.0, 52.0]

[[timing.port]]
name = ["op_valid", "op_data*"]
modes = ["func"]
input_pct = [0.0, 50.0]
