4 lite_irq 0
31 lite_aw addr=010
31 lite_w data=00000002 strb=f
35 lite_b resp=0
41 lite_aw addr=004
41 lite_w data=00000003 strb=f
45 lite_b resp=0
50 op data=00000000000000000000000000b00084
55 lite_irq 1
61 lite_ar addr=00c
67 lite_r data=00000020 resp=0
71 lite_ar addr=014
77 lite_r data=00000002 resp=0
81 lite_aw addr=00c
81 lite_w data=00000020 strb=f
85 lite_b resp=0
91 lite_ar addr=00c
97 lite_r data=00000000 resp=0
101 lite_aw addr=014
101 lite_w data=00000002 strb=f
105 lite_b resp=0
107 lite_irq 0
