source [file join $::env(KVPU_ROOT) flow kvpu_top cluster_budgets.tcl]
source [file join $::env(KVPU_ROOT) flow scripts place_repair.tcl]
