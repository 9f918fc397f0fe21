# Chain k of the top runs scan_in[k] -> top flops -> u_cluster0/scan_in[k],
# and the RTL already leads the clusters' chains on to scan_out[k]. The shared
# stitch ends every chain on scan_out[k], so the clusters' chain is parked on
# u_cluster0/scan_in[k] while it runs (a loop that the stitch leaves alone,
# since its net still has a load), and the two ends are exchanged after it.
set block [ord::get_db_block]
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]

set first_cluster [$block findInst u_cluster0]
if {$first_cluster eq "NULL"} {
  utl::error FLW 110 "no u_cluster0 to end the top's scan chains on"
}

for {set k 0} {$k < $chains} {incr k} {
  set entry [$first_cluster findITerm "scan_in\[$k\]"]
  set port [$block findBTerm "scan_out\[$k\]"]
  if {$entry eq "NULL" || $port eq "NULL"} {
    utl::error FLW 111 "chain $k: u_cluster0/scan_in\[$k\] or scan_out\[$k\] missing"
  }
  set cluster_end [$port getNet]
  set entry_net [$entry getNet]
  set in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  if {$entry_net ne "NULL" && $entry_net ne $in_net} {
    utl::warn FLW 112 "chain $k: u_cluster0/scan_in\[$k\] is not on the scan_in\[$k\] net"
  }
  $entry disconnect
  $entry connect $cluster_end
}

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

for {set k 0} {$k < $chains} {incr k} {
  set entry [$first_cluster findITerm "scan_in\[$k\]"]
  set port [$block findBTerm "scan_out\[$k\]"]
  set top_end [$port getNet]
  set cluster_end [$entry getNet]
  $port disconnect
  $entry disconnect
  $entry connect $top_end
  $port connect $cluster_end
}
puts "scan: top chains end on u_cluster0/scan_in, clusters lead on to scan_out"
