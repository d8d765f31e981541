# PLACED TIMING
# Timing of one mode on the placed database, with the mode's own SDC (the flow's
# test pins held as signoff holds them), both corners and parasitics estimated
# from placement. Clocks are ideal until the tree is built.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

set mode $::env(TIMING_MODE)
set report [open $::env(TIMING_REPORT) a]

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return "port $name"
  }
  if {[regexp {^([^/.]+)[/.]} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

# WORST SLACK BY CLOCK
puts $report "== $::env(DESIGN_NAME) mode $mode"
puts $report [format "%-6s %-8s %-8s %10s %12s %10s" mode scene clock setup_ps tns_ps failing]
# find_timing_paths frees the paths of its previous call, so each result is
# read out before the next call.
foreach scene {slow fast} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -scenes $scene] {
    set clock [get_name [$path_end target_clk]]
    set slack [$path_end slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  dict for {clock slack} $worst {
    set tns 0.0
    set failing 0
    foreach failed [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -scenes $scene] {
      set tns [expr {$tns + [$failed slack]}]
      incr failing
    }
    puts $report [format "%-6s %-8s %-8s %10.1f %12.1f %10d" $mode $scene $clock \
      [expr {$slack * 1e12}] [expr {$tns * 1e12}] $failing]
  }
}

# CRITICAL ENDPOINTS BY UNIT
# Setup at the slow corner, endpoints within 50 ps of failing, grouped by the
# unit that holds the endpoint, with the unit where the worst path starts.
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 50 -sort_by_slack -scenes slow] {
  set path [$path_end path]
  set unit [unit_of [$path pin]]
  set start [unit_of [[$path start_path] pin]]
  if {![dict exists $units $unit]} {
    dict set units $unit [list [$path_end slack] 0 $start [get_full_name [$path pin]]]
  }
  dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
}
puts $report ""
puts $report [format "%-24s %10s %8s  %-24s %s" unit worst_ps under_50 worst_from worst_endpoint]
dict for {unit entry} $units {
  lassign $entry slack count start endpoint
  puts $report [format "%-24s %10.1f %8d  %-24s %s" $unit [expr {$slack * 1e12}] $count $start $endpoint]
}
puts $report ""
close $report

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock -fields {fanout} \
  >> $::env(TIMING_REPORT)
