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
# One buffer at the clock port and a trunk east along the band to the pivot
# partition's pin, then a branch each way to the middle of each pair of lanes,
# which feeds a tap buffer under each lane's pin. Every lane sees the same
# buffers and lengths of wire whatever layers the router gives them. Buffers
# stand at most CLOCK_SPINE_SEGMENT apart. The pads of each partition go in
# front of its tap, so that the pin is always driven by a spine buffer.
set spine_y $::env(CLOCK_SPINE_Y)
set tap_y [expr {$::env(BAND_HEIGHT) - 0.7}]
set ::spine_count 0

proc spine_buffer {net_name loads x y} {
  incr ::spine_count
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_SPINE_BUFFER) -net $net_name -load_pins [get_pins $loads] \
    -location [list $x $y] -buffer_name clock_spine_ -net_name clock_spine_net_]
  return [[[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet] getName]
}

# Buffers from from_x to to_x, the last one at to_x; returns the last net.
proc spine_run {net_name loads from_x to_x y} {
  set count [expr {max(1, int(ceil(abs($to_x - $from_x) / $::env(CLOCK_SPINE_SEGMENT))))}]
  for {set i 1} {$i <= $count} {incr i} {
    set net_name [spine_buffer $net_name $loads [expr {$from_x + ($to_x - $from_x) * $i / $count}] $y]
  }
  return $net_name
}

set pin_x {}
foreach entry [partition_instances] {
  set name [lindex $entry 0]
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  dict set pin_x $name [ord::dbu_to_microns $x]
}
set lanes {}
set pivots {}
foreach entry [partition_instances] {
  if {[lindex $entry 1] eq "pivot"} {
    lappend pivots [lindex $entry 0]
  } else {
    lappend lanes [lindex $entry 0]
  }
}
if {[llength $lanes] != 4 || [llength $pivots] != 1} {
  error "after_tree: the spine needs 4 lanes and 1 pivot partition"
}
set pivot [lindex $pivots 0]
set center_x [dict get $pin_x $pivot]
set all_pins [lmap name [dict keys $pin_x] {string cat $name /clk}]

set port_x [ord::dbu_to_microns [[[lindex [$port getBPins] 0] getBBox] xMax]]
set start_x [expr {$port_x + 2.0}]
set net [spine_buffer [$root_net getName] $all_pins $start_x 2.0]
set center_net [spine_run $net $all_pins $start_x $center_x $spine_y]

set taps {}
dict set taps $pivot [spine_buffer $center_net $pivot/clk $center_x $tap_y]
foreach pair [list [lrange $lanes 0 1] [lrange $lanes 2 3]] {
  lassign $pair first second
  set middle_x [expr {([dict get $pin_x $first] + [dict get $pin_x $second]) / 2.0}]
  set pair_pins [list $first/clk $second/clk]
  set branch_net [spine_run $center_net $pair_pins $center_x $middle_x $spine_y]
  foreach name $pair {
    dict set taps $name [spine_buffer $branch_net $name/clk [dict get $pin_x $name] $tap_y]
  }
}
dict for {name net_name} $taps {
  dict set taps $name [[[[$block findNet $net_name] getFirstOutput] getInst] getName]
}
estimate_parasitics -placement
puts "after_tree: clock spine of $::spine_count buffers to [dict size $taps] partition clock pins"

# The spine's nets take double width and spacing here. In r14, at minimum
# width in the band, a 100 um run had 1.2 to 1.5 times the estimate's
# capacitance and twice its delay, and the lanes' pins came 64 ps later than
# the balance read. The rule is cleared again ahead of global routing
# (before_global_route.tcl), since its wide wires did not route clean (r22); the
# route stage's first ECO round pads the sink groups on the extracted routes.
create_ndr -name clock_spine -width {M4:M7 *2} -spacing {M4:M7 *2}
set spine_nets 0
foreach net [$block getNets] {
  if {[string match clock_spine_net_* [$net getName]]} {
    assign_ndr -ndr clock_spine -net [$net getName]
    incr spine_nets
  }
}
puts "after_tree: $spine_nets spine nets at double width and spacing"

# SINK SPLIT
# Leaves whose registers spread too far for the clock slew limit are cut into
# groups, each behind a buffer of its own, ahead of the trim that balances
# them (clock_balance.tcl).
foreach clock {clk axi_clk} {
  lassign [split_slow_leaves $clock $::env(CLOCK_SLEW_TARGET) $::env(CLOCK_SPLIT_DIAMETER) $::env(CLOCK_SPLIT_SINKS) \
    $::env(CLOCK_SPLIT_BUFFER)] nets buffers
  puts "after_tree: $clock, $nets leaf nets split with $buffers buffers"
}

# LEAF TRIM
set added [trim_leaves clk $scene $pad_cell]
puts "after_tree: $added pads on the leaves of clk"

# ONE INSERTION TARGET
# Every sink group aims at the latest group's mean arrival at the slow scene:
# the top's registers of each clock, padded at their tree's root, and each
# partition's registers (pin arrival plus the view's latency), padded in front
# of its tap. The groups' pad points are kept for the balance on the extracted
# routes after detailed routing (after_detail_route.tcl).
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
pad_groups $pads $scene $pad_cell "after_tree"
set groups [open $::env(RESULTS_DIR)/4_clock_groups.tcl w]
puts $groups "# Written by flow/row_update_engine/after_tree.tcl: each clock sink group's pad points."
puts $groups [list set ::clock_groups $pads]
close $groups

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
