# scan_en reaches every scan flop, so repair must have left a buffer tree
# behind the port: report its depth and its widest fanout

# buffers and inverters of any name: one signal input and one output
proc tree_stage { master } {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set level 0
set nets [list [$port getNet]]
set buffers 0
set widest 0
set leaves 0
set out [open [file join $::env(REPORTS_DIR) 3_scan_enable_tree.rpt] w]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if { [tree_stage [$inst getMaster]] } {
        incr buffers
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] eq "SE" } {
        incr leaves
      }
    }
    set widest [expr { max($widest, $fanout) }]
  }
  puts $out "level $level nets [llength $nets]"
  set nets $next
  incr level
}
puts $out "buffers $buffers"
puts $out "depth [expr { $level - 1 }]"
puts $out "widest_fanout $widest"
puts $out "scan_enable_pins $leaves"
close $out
puts "scan_en tree: $buffers buffers, depth [expr { $level - 1 }], widest fanout $widest, $leaves SE pins"
