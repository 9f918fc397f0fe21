# macro clock pins back onto the register tree, once the tree stands; needs
# clock_report.tcl's procedures and the list that macro_pins_off.tcl made


# leaves of the tree: buffers that drive register clock pins
set leaves {}
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![clock_stage [[$driver getInst] getMaster]] } {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
         && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      incr flops
    }
  }
  if { $flops } {
    lappend leaves [$driver getInst]
  }
}

# walk up through the tree's own cells; a clock gate on the way rules the leaf out
set ungated {}
foreach leaf $leaves {
  set inst $leaf
  set free 1
  while { 1 } {
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      set free 0
      break
    }
    if { ![clock_stage $master] } {
      break
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "NULL" || [$input getFirstOutput] eq "NULL" } {
      break
    }
    set inst [[$input getFirstOutput] getInst]
  }
  if { $free } {
    lappend ungated $leaf
  }
}
if { [llength $ungated] == 0 } {
  utl::error FLW 941 "no ungated leaf of the clock tree to hang the macros on"
}

# macro clock pins onto the register tree
# each macro gets a buffer of its own beside the nearest ungated leaf
# buffer, on the same input net, so that it is clocked with the registers
# around it. Hung straight on leaf nets, the macros' pins and wires slowed
# those leaves' edges past the clock-pin slew limit.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach pair $::macro_clock_pins {
  set iterm [lindex $pair 0]
  set box [$iterm getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $ungated {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $px) + abs($y - $py) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent "NULL"
  foreach input [$best getITerms] {
    if { [$input isInputSignal] } {
      set parent [$input getNet]
    }
  }

  # placed at the pin; the legalizer below takes it to the nearest free site
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $parent
    } elseif { [$pin isOutputSignal] } {
      $pin connect $net
    }
  }
  $iterm connect $net
  puts [format "clock tree: %s/%s on %s, beside leaf %s at %.1f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
detailed_placement
