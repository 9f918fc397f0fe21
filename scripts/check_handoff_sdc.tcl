# a hand-off SDC read in a fresh timer session on the hand-off netlist, with
# each object query that matches nothing reported

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
puts "check: netlist"
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
source [file join [file dirname [info script]] .. flow handoff queries.tcl]

puts "check: sdc"
read_sdc $::env(CHECK_SDC)
puts "check: done"
foreach query $::unmatched {
  puts "unmatched: $query"
}

# each reference pin must see a rising edge of its clock, or the port
# delays that count from it time nothing
set stream [open $::env(CHECK_REFERENCES)]
foreach {clock pin} [read $stream] {
  with_output_to_variable text [list report_arrival [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r -?\[0-9.\]+:" $text]} {
    puts "unclocked: $clock $pin"
  }
}
close $stream

# every register must see its active edge of some clock, or the SDC leaves
# its paths untimed
set registers 0
foreach pin [all_registers -clock_pins] {
  incr registers
  set edges {}
  foreach edge [get_timing_edges -from $pin] {
    foreach arc [$edge timing_arcs] {
      if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
        lappend edges [$arc from_edge_name]
      }
    }
  }
  set clocked 0
  foreach side [lsort -unique $edges] {
    if {[get_property $pin arrival_max_$side] ni {-INF INF}} {
      set clocked 1
    }
  }
  if {!$clocked} {
    puts "unclocked_register: [get_full_name $pin]"
  }
}
puts "check: registers $registers"
puts "check: clocks [llength [all_clocks]]"
puts "check: unmatched [llength $::unmatched]"
