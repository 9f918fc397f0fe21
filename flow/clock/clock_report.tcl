# clock arrival, slack and cell counts of a level, one line a figure, for
# each clock by name

# buffers and inverters of any name: one signal input and one output
proc clock_stage { master } {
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

# nets of the clock from the port down through buffers, inverters and
# clock gates
proc clock_nets { } {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet]]
  set found {}
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [clock_stage $master] || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK") } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc register_master { master } {
  return [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
}

# names of the registers that a data port reaches through logic alone, found
# by walking the netlist forward from the inputs and back from the outputs
proc port_registers { } {
  set found [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name eq "clk"
         || $name eq "test_mode" || [string match scan_* $name] } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while { [llength $forward] } {
    set next {}
    foreach net $forward {
      if { [dict exists $seen f[$net getId]] } {
        continue
      }
      dict set seen f[$net getId] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [register_master [$inst getMaster]] } {
          dict set found [string map {\\ ""} [$inst getName]] 1
        } elseif { ![[$inst getMaster] isBlock] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set forward $next
  }
  while { [llength $backward] } {
    set next {}
    foreach net $backward {
      if { [dict exists $seen b[$net getId]] } {
        continue
      }
      dict set seen b[$net getId] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [register_master [$inst getMaster]] } {
          dict set found [string map {\\ ""} [$inst getName]] 1
        } elseif { ![[$inst getMaster] isBlock] } {
          foreach input [$inst getITerms] {
            if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set backward $next
  }
  return $found
}

# clock, early and late arrival of the rising clock at a pin, from the timer's own report
proc clock_arrival { pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if { ![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late] } {
    utl::error FLW 950 "no rising clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [list $clock $early $late]
}

proc clock_report { file_name } {
  set out [open $file_name w]
  set scenes [lmap scene [sta::scenes] { $scene name }]

  # sinks: rising-edge registers, without clock gates, and the macros apart
  set registers {}
  set macros {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock] } {
      lappend macros $pin
    } elseif { ![string match ICG* [get_property $cell ref_name]] } {
      lappend registers $pin
    }
  }

  # registers at the data ports; scan and test ports reach every flop and
  # are left out
  set port_cells [port_registers]
  set port_registers {}
  foreach pin $registers {
    if { [dict exists $port_cells [string map {\\ ""} [get_full_name [$pin instance]]]] } {
      lappend port_registers $pin
    }
  }
  puts $out "registers [llength $registers]"
  puts $out "macro_clock_pins [llength $macros]"
  puts $out "port_registers [llength $port_registers]"

  foreach scene $scenes {
    set low [dict create]
    set high [dict create]
    set sum [dict create]
    set count [dict create]
    set middle [dict create]
    foreach pin $registers {
      lassign [clock_arrival $pin $scene] clock early late
      if { ![dict exists $count $clock] } {
        dict set low $clock $early
        dict set high $clock $late
        dict set sum $clock 0.0
        dict set count $clock 0
      }
      dict set low $clock [expr { min([dict get $low $clock], $early) }]
      dict set high $clock [expr { max([dict get $high $clock], $late) }]
      set mid [expr { ($early + $late) / 2 }]
      dict set middle $pin [list $clock $mid]
      dict set sum $clock [expr { [dict get $sum $clock] + $mid }]
      dict incr count $clock
    }
    set macro_low 1e9
    set macro_high -1e9
    foreach pin $macros {
      lassign [clock_arrival $pin $scene] clock early late
      set macro_low [expr { min($macro_low, $early) }]
      set macro_high [expr { max($macro_high, $late) }]
    }
    foreach clock [lsort [dict keys $count]] {
      set mean [expr { [dict get $sum $clock] / [dict get $count $clock] }]
      set port_low 1e9
      set port_high -1e9
      set port_off 0.0
      foreach pin $port_registers {
        lassign [dict get $middle $pin] pin_clock mid
        if { $pin_clock ne $clock } {
          continue
        }
        set port_low [expr { min($port_low, $mid) }]
        set port_high [expr { max($port_high, $mid) }]
        set port_off [expr { max($port_off, abs($mid - $mean)) }]
      }
      # the cluster's figures keep their names; other clocks are named in theirs
      set tag [expr { $clock eq "clk" ? "" : "${clock}_" }]
      puts $out [format "insertion_%s_%sregister_min_ps %.1f" $scene $tag [dict get $low $clock]]
      puts $out [format "insertion_%s_%sregister_max_ps %.1f" $scene $tag [dict get $high $clock]]
      puts $out [format "insertion_%s_%sregister_mean_ps %.1f" $scene $tag $mean]
      if { $port_high >= $port_low } {
        puts $out [format "port_registers_%s_%sspread_ps %.1f" $scene $tag [expr { $port_high - $port_low }]]
        puts $out [format "port_registers_%s_%soff_mean_ps %.1f" $scene $tag $port_off]
      }
    }
    puts $out [format "insertion_%s_macro_min_ps %.1f" $scene $macro_low]
    puts $out [format "insertion_%s_macro_max_ps %.1f" $scene $macro_high]
  }
  foreach scene $scenes {
    puts $out [format "setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
    puts $out [format "setup_tns_%s_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
    puts $out [format "hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
    puts $out [format "hold_tns_%s_ps %.1f" $scene [total_negative_slack -min -scene $scene]]
  }

  # cells by kind
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$master getType] eq "CORE" } {
      incr cells
    }
  }
  set tree 0
  foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [clock_stage [[$driver getInst] getMaster]] } {
      incr tree
    }
  }
  puts $out "core_cells $cells"
  puts $out "clock_buffers $tree"
  close $out

  set text [read [set in [open $file_name]]]
  close $in
  puts $text
}
