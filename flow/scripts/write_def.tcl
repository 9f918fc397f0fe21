read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)

# the netlist of the stage, for the equivalence proof
if {[info exists ::env(LAYOUT_VERILOG)]} {
  write_verilog $::env(LAYOUT_VERILOG)
}
