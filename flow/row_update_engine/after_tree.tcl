source /opt/signoff/sdc.tcl
source $::env(CLOCK_BALANCE_TCL)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set scene slow
set pad_cell $::env(CLOCK_PAD_BUFFER)

# PARTITION CLOCK PINS
set port [$block findBTerm clk]
set root_net [$port getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
}
foreach entry [partition_instances] {
  set pin [[$block findInst [lindex $entry 0]] findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    $pin connect $root_net
  }
}
estimate_parasitics -placement

# SPINE
# One buffer at the clock port, then a chain east along the band under the
# partitions' pins, at most CLOCK_SPINE_SEGMENT apart, with a chain buffer and
# a tap buffer under each pin. The pads of each partition go in front of its
# tap, so that the pin is always driven by a spine buffer.
set spine_y $::env(CLOCK_SPINE_Y)
set tap_y [expr {$::env(BAND_HEIGHT) - 0.7}]
set segment $::env(CLOCK_SPINE_SEGMENT)

proc spine_buffer {net_name loads x y} {
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_SPINE_BUFFER) -net $net_name -load_pins [get_pins $loads] \
    -location [list $x $y] -buffer_name clock_spine_ -net_name clock_spine_net_]
  return [get_full_name $buffer]
}

proc output_net {buffer} {
  return [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet] getName]
}

set remaining {}
foreach entry [partition_instances] {
  lassign $entry name cell
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  lappend remaining [list $name [ord::dbu_to_microns $x]]
}
set port_x [ord::dbu_to_microns [[[lindex [$port getBPins] 0] getBBox] xMax]]
set x [expr {$port_x + 2.0}]
set net [output_net [spine_buffer [$root_net getName] [lmap entry $remaining {string cat [lindex $entry 0] /clk}] $x 2.0]]
set spine_count 1
set taps {}
while {[llength $remaining]} {
  lassign [lindex $remaining 0] name pin_x
  set loads [lmap entry $remaining {string cat [lindex $entry 0] /clk}]
  set count [expr {max(1, int(ceil(($pin_x - $x) / $segment)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set net [output_net [spine_buffer $net $loads [expr {$x + ($pin_x - $x) * $i / $count}] $spine_y]]
    incr spine_count
  }
  dict set taps $name [spine_buffer $net $name/clk $pin_x $tap_y]
  incr spine_count
  set remaining [lrange $remaining 1 end]
  set x $pin_x
}
estimate_parasitics -placement
puts "after_tree: clock spine of $spine_count buffers to [dict size $taps] partition clock pins"

# LEAF TRIM
set added [trim_leaves clk $scene $pad_cell]
puts "after_tree: $added pads on the leaves of clk"

# ONE INSERTION TARGET
# Every sink group aims at the latest group's mean arrival at the slow scene:
# the top's registers of each clock, padded at their tree's root, and each
# partition's registers (pin arrival plus the view's latency), padded in front
# of its tap.
proc group_arrival {group scene} {
  if {$group in {clk axi_clk}} {
    return [lindex [dict get [register_arrival $group] $scene] 0]
  }
  set cell [[[[ord::get_db_block] findInst $group] getMaster] getName]
  lassign [view_latency $cell $scene] early late
  return [expr {[dict get [pin_arrival $group/clk clk] $scene] + ($early + $late) / 2}]
}

set axi_loads {}
foreach iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_loads [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
}
set pads [dict create clk $root_loads axi_clk $axi_loads]
dict for {name tap} $taps {
  dict set pads $name [list $tap/A]
}

set target 0.0
dict for {group loads} $pads {
  set arrival [group_arrival $group $scene]
  puts [format "after_tree: %-8s %.1f ps at %s before padding" $group [expr {$arrival * 1e12}] $scene]
  set target [expr {max($target, $arrival)}]
}
puts [format "after_tree: insertion target %.1f ps at %s" [expr {$target * 1e12}] $scene]

dict for {group loads} $pads {
  set arrival [group_arrival $group $scene]
  set step 14e-12
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set count [expr {min(60, int(round(($target - $arrival) / $step)))}]
    if {$count < 1} {
      break
    }
    for {set i 0} {$i < $count} {incr i} {
      set iterm [sta::sta_to_db_pin [lindex [get_pins [lindex $loads 0]] 0]]
      set location [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}]
      insert_buffer -buffer_cell $pad_cell -net [[$iterm getNet] getName] -load_pins [get_pins $loads] \
        -location $location -buffer_name clock_pad_ -net_name clock_pad_net_
    }
    incr added $count
    estimate_parasitics -placement
    set now [group_arrival $group $scene]
    if {$now > $arrival} {
      set step [expr {($now - $arrival) / $count}]
    }
    set arrival $now
  }
  puts [format "after_tree: %-8s %2d pads, %.1f ps at %s" $group $added [expr {$arrival * 1e12}] $scene]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# Hold repair on the scan hops needs more buffers than the default share.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
set ::corner_report $::env(REPORTS_DIR)/4_cts_corners.txt
source $::env(CORNER_REPORT_TCL)
