# the platform takes clock wires at 51 ohm/um; the tree's long wires run on
# M5 at 19, so the tree is sized for that layer
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# macro clock pins off the tree
# the tree builder gives the macros a tree of their own, balanced apart from
# the registers; their pins are taken off here and hung on register leaves
# once the tree stands (post_cts.tcl)
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ni $::env(CLOCK_MACRO_MASTERS) } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] eq $::env(CLOCK_MACRO_PIN) } {
      lappend ::macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
if { [llength $::macro_clock_pins] == 0 } {
  utl::error FLW 940 "no clock pin found on the $::env(CLOCK_MACRO_MASTERS) macros"
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off [lsort -unique [lmap pair $::macro_clock_pins { lindex $pair 1 }]]"
