# every flop but the reset synchronizers' stages becomes its scan twin; the
# kit's scan flops have QN only and no asynchronous reset, so a flop with Q
# gets an inverter behind it and one with a reset pin is left alone
set block [ord::get_db_block]
set keep_pattern [expr { [info exists ::env(SCAN_KEEP_PATTERN)] ? $::env(SCAN_KEEP_PATTERN) : "*reset_sync*" }]

set enable [$block findBTerm scan_en]
if { $enable eq "NULL" || [$enable getNet] eq "NULL" } {
  utl::error FLW 920 "no scan_en port to drive the scan enables"
}
set enable_net [$enable getNet]

proc scan_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 921 "scan twin $name is not in the loaded libraries"
  }
  return $master
}

proc scan_replace { inst twin } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation $x $y
  if { $status ni {NONE UNPLACED} } {
    $scan setPlacementStatus $status
  }
  return [list $scan $nets]
}

set swapped 0
set inverted 0
set kept {}
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![regexp {^(DFF|DHL|DLL)} $name] } {
    continue
  }
  if { [string match $keep_pattern [$inst getName]] } {
    lappend kept "[$inst getName] $name"
    continue
  }
  if { [regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_[A-Z]+$} $name -> drive] } {
    lassign [scan_replace $inst [scan_master SDFH${drive}_ASAP7_75t_L]] scan nets
    foreach pin {CLK D QN} {
      if { [dict exists $nets $pin] } {
        [$scan findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  } elseif { [regexp {^DFFHQ(x[0-9]+)_ASAP7_75t_[A-Z]+$} $name -> drive] } {
    set inst_name [$inst getName]
    lassign [scan_replace $inst [scan_master SDFHx4_ASAP7_75t_L]] scan nets
    foreach pin {CLK D} {
      if { [dict exists $nets $pin] } {
        [$scan findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan findITerm SE] connect $enable_net
    if { [dict exists $nets Q] } {
      set inner [odb::dbNet_create $block "${inst_name}_qn"]
      set inverter [odb::dbInst_create $block [scan_master INVx2_ASAP7_75t_L] "${inst_name}_q_inv"]
      [$scan findITerm QN] connect $inner
      [$inverter findITerm A] connect $inner
      [$inverter findITerm Y] connect [dict get $nets Q]
    }
    incr swapped
    incr inverted
  } else {
    lappend unscannable "[$inst getName] $name"
  }
}

set report [file join $::env(REPORTS_DIR) 2_scan_swap.rpt]
set out [open $report w]
puts $out "swapped $swapped"
puts $out "inverter_added $inverted"
puts $out "kept [llength $kept]"
foreach line $kept {
  puts $out "kept_flop $line"
}
puts $out "unscannable [llength $unscannable]"
foreach line $unscannable {
  puts $out "unscannable_flop $line"
}
close $out
puts "scan swap: $swapped flops to scan twins ($inverted with an added inverter),\
  [llength $kept] kept, [llength $unscannable] left without scan (see $report)"
if { [llength $unscannable] } {
  utl::warn FLW 922 "[llength $unscannable] flops outside the synchronizers have no scan twin"
}
