# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS BLACKBOXES FILES..
# BLACKBOXES is a comma-separated list of modules left as instances, or "-" for none.
lassign $argv top out_dir sdc threads blackboxes
set sources [lrange $argv 5 end]
file mkdir $out_dir

set_thread_count $threads

# libraries
# the list comes from tools/synth.mk: LVT first, since the first library sets the units
read_liberty $env(SYNTH_LIBERTY)

# cells
# Bars the platform's thin cells, scan flops and clock gates (scan comes in layout), the two flops
# without a scan twin (DFFHQx4, DFFLQx4), sequential cells of RVT, and all of SLVT. Repair in
# layout adds SLVT where timing needs it, within its 28% share of the cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
              DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R *_ASAP7_75t_SL}
# the RTL instantiates this clock gate in kvpu_clock_gate; clock gating is off, so none is inferred
unset_dont_use ICGx2_ASAP7_75t_L

# registers
# every register of the RTL keeps its name and stored value, so the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set rtl_options [list -top $top]
if {$blackboxes ne "-"} {
  foreach module [split $blackboxes ,] { lappend rtl_options -blackbox $module }
}
read_rtl {*}$rtl_options $sources
set_keep_hierarchy -all -across
read_sdc -read_dir /opt/signoff $sdc

# aim at 95% of the period: the clock tree, hold buffers and the scan muxes take the rest
set_layout_estimate -figures {aim 0.95}

synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 3 > $out_dir/paths.txt

# counts by unit
# a unit is an instance below the top; cells of the top itself count as (top)
proc is_flop {ref} { regexp {^(DFF|SDF|DHL|DLL)} $ref }
array set count {}
array set area {}
array set vt_count {L 0 R 0 SL 0}
array set flop_kinds {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  foreach key {cells flops macros} { incr count($unit,$key) 0; incr count(total,$key) 0 }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} {
    incr count($unit,macros)
    incr count(total,macros)
    continue
  }
  incr count($unit,cells)
  incr count(total,cells)
  set area($unit) [expr {[info exists area($unit)] ? $area($unit) + [get_property $cell area] : [get_property $cell area]}]
  incr vt_count($vt)
  if {[is_flop $ref]} {
    incr count($unit,flops)
    incr count(total,flops)
    incr flop_kinds($ref)
  }
}
set units [lsort -unique [lmap key [array names count] { lindex [split $key ,] 0 }]]
set cell_total $count(total,cells)

set out [open $out_dir/counts.txt w]
puts $out "# $top: standard cells, flip-flops and macros by unit, from the synthesized netlist"
puts $out [format "%-28s %8s %8s %7s %10s" unit cells flops macros area_um2]
foreach unit [concat [lsearch -all -inline -not $units total] total] {
  set unit_area [expr {[info exists area($unit)] ? $area($unit) : 0}]
  if {$unit eq "total"} { foreach key [array names area] { set unit_area [expr {$unit_area + $area($key)}] } }
  puts $out [format "%-28s %8d %8d %7d %10.1f" $unit $count($unit,cells) $count($unit,flops) $count($unit,macros) $unit_area]
}
puts $out ""
puts $out [format "%-28s %8s %8s" vt cells share]
foreach vt {L R SL} {
  puts $out [format "%-28s %8d %7.1f%%" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / max(1, $cell_total)}]]
}
puts $out ""
puts $out [format "%-28s %8s" flop cells]
foreach kind [lsort [array names flop_kinds]] { puts $out [format "%-28s %8d" $kind $flop_kinds($kind)] }
close $out

# cell rules
# Every flop must be an LVT cell with a scan twin (DFFHQN, DFFLQN), but for the asynchronous
# clear flops of kvpu_reset_sync, which stay out of the chains. SLVT stays under 28% of cells.
set faults {}
set module ""
set usage [open $out_dir/cell_usage.txt]
while {[gets $usage line] >= 0} {
  if {[string match "=== design hierarchy*" $line]} break
  if {[regexp {^=== (\S+) ===} $line -> module]} continue
  if {![regexp {^\s+\d+\s+[0-9.]+\s+(\S+)$} $line -> ref] || ![is_flop $ref]} continue
  if {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_L$} $ref]} continue
  if {$ref eq "DFFASRHQNx1_ASAP7_75t_L" && [string match kvpu_reset_sync* $module]} continue
  lappend faults "$module holds $ref"
}
close $usage
if {$vt_count(SL) > 0.28 * $cell_total} {
  lappend faults "SLVT is $vt_count(SL) of $cell_total cells"
}
if {[llength $faults]} {
  foreach fault $faults { puts stderr "ERROR: cell rule: $fault" }
  exit 1
}
