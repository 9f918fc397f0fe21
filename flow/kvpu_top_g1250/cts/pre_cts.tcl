source [file join $::env(KVPU_ROOT) flow kvpu_top cts pre_cts.tcl]
source [file join $::env(KVPU_ROOT) flow kvpu_top cluster_budgets.tcl]
