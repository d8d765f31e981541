# SETUP AND HOLD
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]]
  puts [format "FLAT %s wns_ps %.1f tns_ps %.1f failing %d" $check [expr {$worst * 1e12}] [expr {$total * 1e12}] \
    $failing]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $::flat::folder/${::flat::mode}_${::flat::corner}_$check.txt
}
