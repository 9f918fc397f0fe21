# the cells and wires from each reset port to its synchronizer in a routed
# DEF

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  upvar dbu dbu
  return [format "%.3f" [expr {double($value) / $dbu}]]
}

# routed length of a net by layer, vias counted apart
proc wire_lengths { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    set layer [[$decoder getLayer] getName]
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set point {}
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set next [lrange [$decoder getPoint] 0 1]
      if { [llength $point] } {
        set length [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
        dict incr lengths $layer $length
      }
      set point $next
    } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
      dict incr lengths via 1
    }
  }
  return $lengths
}

proc pin_place { bterm } {
  upvar dbu dbu
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set out [open $::env(LAYOUT_REPORT) w]
foreach port {rst_lite_n rst_n} {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    error "reset wires: no port $port"
  }
  puts $out "port $port at [pin_place $bterm] on [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]"
  set nets [list [$bterm getNet]]
  set stage 0
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      set lengths [wire_lengths $net]
      set total 0
      dict for {layer length} $lengths {
        if { $layer ne "via" } {
          incr total $length
        }
      }
      set text {}
      foreach layer [lsort [dict keys $lengths]] {
        if { $layer eq "via" } {
          lappend text "vias [dict get $lengths via]"
        } else {
          lappend text "$layer [um [dict get $lengths $layer]]"
        }
      }
      puts $out "  net [$net getName] routed [um $total] um: [join $text {, }]"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set location [$inst getLocation]
        puts $out "    [$inst getName]/[[$iterm getMTerm] getName] $master at [um [lindex $location 0]] [um [lindex $location 1]]"
        if { [string match BUF* $master] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        } else {
          foreach clock [$inst getITerms] {
            if { [$clock isClocked] && [$clock getNet] ne "NULL" } {
              set driver [[$clock getNet] getFirstOutput]
              set from [expr {$driver eq "NULL" ? "a port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
              puts $out "      clock [[$clock getNet] getName] from $from"
            }
          }
        }
      }
    }
    set nets $next
    incr stage
  }
  puts $out "buffer stages $port [expr {$stage - 1}]"
}
close $out
puts [read [set in [open $::env(LAYOUT_REPORT)]]]
close $in
