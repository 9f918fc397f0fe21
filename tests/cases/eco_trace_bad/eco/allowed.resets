1 rst_n 0
1 rst_lite_n 0
20 rst_n 1
20 rst_lite_n 1
120 end
