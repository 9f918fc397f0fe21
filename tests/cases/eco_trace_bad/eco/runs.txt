allowed pass 0.1
other_register pass 0.1
no_drop pass 0.1
after_clear pass 0.1
after_reset pass 0.1
handshake pass 0.1
other_bit pass 0.1
irq_no_drop pass 0.1
cut_short pass 0.1
bench_fail fail 0.1
