# SLACK BY CORNER
# Worst slack, total negative slack and failing endpoints for setup and hold
# at each loaded corner, and the tree's latency and skew, to ::corner_report.
set report [open $::corner_report w]
puts $report [format "%-8s %-6s %10s %12s %8s" corner check wns_ps tns_ps failing]
foreach scene [sta::scenes] {
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -scenes $scene] {
      if {$worst eq "" || [$path_end slack] < $worst} {
        set worst [$path_end slack]
      }
    }
    set tns 0.0
    set failing 0
    foreach failed [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -scenes $scene] {
      set tns [expr {$tns + [$failed slack]}]
      incr failing
    }
    puts $report [format "%-8s %-6s %10.1f %12.1f %8d" $scene $check [expr {$worst * 1e12}] \
      [expr {$tns * 1e12}] $failing]
  }
}
puts $report ""
close $report

# TREE
foreach scene [sta::scenes] {
  report_clock_latency -scenes $scene >> $::corner_report
  report_clock_skew -setup -scenes $scene >> $::corner_report
  report_clock_skew -hold -scenes $scene >> $::corner_report
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $::corner_report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $::corner_report
