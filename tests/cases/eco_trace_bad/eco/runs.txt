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
handover pass 0.1
no_handover pass 0.1
not_last pass 0.1
status_late pass 0.1
status_queued pass 0.1
status_fast pass 0.1
status_released pass 0.1
idle_early pass 0.1
idle_fast pass 0.1
idle_eco pass 0.1
idle_other_bit pass 0.1
idle_after_clear pass 0.1
idle_after_reset pass 0.1
irq_early pass 0.1
irq_eco pass 0.1
