1 rst_n 0
1 rst_lite_n 0
20 rst_n 1
20 rst_lite_n 1
141 rst_n 0
145 rst_n 1
170 end
