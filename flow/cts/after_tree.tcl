# MACRO CLOCKS
# Each macro gets a clock buffer of its own, driven by the net that feeds the
# nearest leaf buffer of the tree that reaches the clock port through buffers
# alone, so that no macro hangs behind a clock gate. The macro then sits at a
# leaf's depth. Hung on the leaf net itself, a macro's 25 fF clock pins
# slowed that leaf's other sinks past the clock slew limit.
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

set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry name terminal root
  dict lappend macros $name [list $terminal $root]
}

set index 0
dict for {name terminals} $macros {
  set inst [$block findInst $name]
  set pins [lmap terminal $terminals {$inst findITerm [lindex $terminal 0]}]
  set root [lindex $terminals 0 1]
  lassign [[lindex $pins 0] getAvgXY] found x y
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

  set leaf_buffer [[driver_of $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "after_tree: %s clocked by %s from %s, beside the leaf %s %.1f um away" $name \
    [$buffer getName] [$feed getName] [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
  incr index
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
