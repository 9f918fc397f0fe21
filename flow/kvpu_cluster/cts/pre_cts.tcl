source [file join $::env(KVPU_ROOT) flow clock macro_pins_off.tcl]
