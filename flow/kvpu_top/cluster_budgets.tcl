# The top's side of every cluster pin is held to the cluster's own port
# budget. Each arc of the cluster views is replaced by the delay that the
# budget leaves the cluster, so that repair works on the top's part until it
# fits its share, not only until the path meets the cluster's actual delay.
# Budgets come from the cluster's hand-off SDC and count from the mean clock
# arrival at the cluster's registers, as the cluster's sign-off counts them.

proc cluster_budgets_apply {} {
  set view_sdc $::env(CLUSTER_VIEW_SDC)
  set clock_report $::env(CLUSTER_CLOCK_REPORT)
  set margin $::env(CLUSTER_BUDGET_MARGIN_PS)

  # register insertion of the cluster at the slow corner
  set insertion ""
  set stream [open $clock_report]
  foreach line [split [read $stream] "\n"] {
    regexp {^insertion_slow_register_mean_ps (\S+)$} $line -> insertion
  }
  close $stream
  if { ![string is double -strict $insertion] } {
    error "cluster budgets: no register insertion in $clock_report"
  }

  # max delays of the cluster's ports
  set budgets [dict create]
  set stream [open $view_sdc]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{([^\}]+)\}\]$} $line \
            -> direction delay port] } {
      dict set budgets $port [list $direction $delay]
    }
  }
  close $stream
  if { [dict size $budgets] == 0 } {
    error "cluster budgets: no port delay in $view_sdc"
  }

  # the flow SDC's setup uncertainty and late cell derate, which the
  # assigned arcs also carry
  set period [get_property [get_clocks clk] period]
  set uncertainty [expr { (3 * int(round($period)) + 9) / 10 / 10.0 }]
  set derate 1.05

  set arcs 0
  set unclocked {}
  foreach inst [get_cells -filter "ref_name == kvpu_cluster" *] {
    set name [get_full_name $inst]
    set clock_pin [get_pins $name/clk]
    dict for {port budget} $budgets {
      lassign $budget direction delay
      set pin [get_pins -quiet "$name/$port"]
      if { $pin eq "" } {
        error "cluster budgets: no pin $name/$port"
      }
      # unread inputs have no clocked arc
      if { [llength [get_timing_edges -from $clock_pin -to $pin]] == 0 } {
        lappend unclocked $port
        continue
      }
      # the slow corner's budget in every scene, where the slow one binds
      foreach scene [get_scenes] {
        if { $direction eq "output" } {
          set value [expr { ($insertion + $period - $delay - $uncertainty + $margin) / $derate }]
          set_assigned_delay -cell -max -scene $scene -from $clock_pin -to $pin $value
        } else {
          set value [expr { $period - $uncertainty - $insertion - $delay + $margin }]
          set_assigned_check -setup -scene $scene -from $clock_pin -to $pin $value
        }
      }
      incr arcs
    }
  }
  if { $arcs == 0 } {
    error "cluster budgets: no arc of a kvpu_cluster instance set"
  }
  puts [format "cluster budgets: %d arcs at their budgets, %.1f ps insertion, %.1f ps margin" \
    $arcs $insertion $margin]
  puts "cluster budgets: no clocked arc at [llength [lsort -unique $unclocked]] ports:\
    [lsort -unique $unclocked]"
}

cluster_budgets_apply
