# setup repair on the placed netlist at every corner loaded (the slow one
# binds); hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

source [file join [file dirname [info script]] scan_enable_tree.tcl]
