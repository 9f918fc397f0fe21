# The tree builder balances the divider's clock gate with the rest of the
# tree, and so with the cluster registers behind their pins (about 480 ps at
# the slow corner), which puts clk_lite past its 450 ps cap. The gate's clock
# input is moved up the tree to the first net that arrives early enough for
# the clk_lite registers to come in at LITE_TARGET_PS; the branch below the
# gate stays as built.
proc late_clock_arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { ![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late] } {
    utl::error FLW 960 "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

set scene [lindex $::env(CORNERS) 0]
set gate_pin [get_pins -hierarchical -filter "full_name =~ *clock_div*u_icg/CLK" *CLK]
if { [llength $gate_pin] != 1 } {
  utl::error FLW 961 "expected one divider clock gate, found [llength $gate_pin]"
}
set lite_latest 0.0
foreach pin [all_registers -clock clk_lite -edge_triggered -clock_pins] {
  set lite_latest [expr { max($lite_latest, [late_clock_arrival $pin $scene]) }]
}
set gate_arrival [late_clock_arrival $gate_pin $scene]
set aim [expr { $gate_arrival - ($lite_latest - $::env(LITE_TARGET_PS)) }]
puts [format "clk_lite: latest register %.1f ps, gate clock %.1f ps, gate clock aimed at %.1f ps" \
  $lite_latest $gate_arrival $aim]

# up the tree from the gate through buffers and inverters
set iterm [[ord::get_db_block] findITerm [get_full_name $gate_pin]]
set net [$iterm getNet]
set tap $net
while { $aim < $lite_latest } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![clock_stage [[$driver getInst] getMaster]] } {
    break
  }
  set input "NULL"
  foreach pin [[$driver getInst] getITerms] {
    if { [$pin isInputSignal] } {
      set input $pin
    }
  }
  set arrival [late_clock_arrival [get_pins [$input getName]] $scene]
  set net [$input getNet]
  if { [[[$driver getInst] getMaster] getName] ne [lindex $::env(CTS_BUF_LIST) 0] } {
    # an inverter on the way would turn the edge
    continue
  }
  set tap $net
  if { $arrival <= $aim } {
    break
  }
}
if { $tap ne [$iterm getNet] } {
  $iterm disconnect
  $iterm connect $tap
  puts "clk_lite: divider gate moved onto [$tap getName]"
}
