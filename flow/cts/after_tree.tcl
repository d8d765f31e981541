# BANK CLOCKS
# Each bank's clock pin joins the nearest leaf net of the tree that reaches the
# clock port through buffers alone, so that no bank hangs behind a clock gate.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ungated {net root} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return [expr {[$net getName] eq $root}]
}

set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {![string match SDFH* [[$inst getMaster] getName]] || $clock_pin eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    dict set leaves [$net getName] [list $net $driver]
  }
}

foreach entry $::bank_clock_pins {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net driver
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {($best eq "" || $distance < $best_distance) && [ungated $net $root]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "after_tree: no ungated leaf of $root for $name"
  }
  $pin connect $best
  puts [format "after_tree: %s clk on %s, %.1f um from its driver" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
set ::corner_report $::env(REPORTS_DIR)/4_cts_corners.txt
source $::env(CORNER_REPORT_TCL)
