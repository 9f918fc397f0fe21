4 lite_irq 0
31 lite_aw addr=010
31 lite_w data=00000003 strb=f
37 lite_b resp=0
41 lite_aw addr=004
41 lite_w data=00000003 strb=f
47 lite_b resp=0
50 axi_ar id=1 addr=00001000 len=00 size=4 burst=1
51 lite_aw addr=014
51 lite_w data=00000001 strb=f
57 lite_b resp=0
59 lite_ar addr=008
60 axi_ar id=2 addr=00001010 len=00 size=4 burst=1
60 axi_r id=1 data=00000000000000000000000011111111 resp=0 last=1
65 lite_r data=00000020 resp=0
67 lite_ar addr=014
70 op data=00000000000000000000000000b00084
73 lite_r data=00000000 resp=0
75 lite_irq 1
77 lite_ar addr=014
80 axi_r id=2 data=00000000000000000000000011111111 resp=0 last=1
83 lite_r data=00000002 resp=0
91 lite_aw addr=014
91 lite_w data=00000003 strb=f
97 lite_b resp=0
99 lite_irq 0
101 axi_aw id=3 addr=00002000 len=00 size=4 burst=1
103 axi_w data=00000000000000000000000022222222 strb=ffff last=1
121 axi_aw id=4 addr=00002010 len=00 size=4 burst=1
121 axi_b id=3 resp=0
121 lite_ar addr=014
123 axi_w data=00000000000000000000000022222222 strb=ffff last=1
127 lite_ar addr=014
127 lite_r data=00000000 resp=0
133 lite_r data=00000000 resp=0
135 axi_b id=4 resp=0
139 lite_irq 1
147 lite_irq 0
170 end
