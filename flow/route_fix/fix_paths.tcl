# LAST SETUP PATHS
# On the database of the route ECO rounds, the stage of largest wire delay on
# each path still short of setup gets a repeater halfway between its driver
# and its load, and the changed nets are routed again. In r27 two endpoints were
# left after the rounds, behind 98.2 ps of wire from a BUFx10 with 22 loads and
# 84.2 ps from a BUFx3, which repair_timing does not buffer on routed nets.
# The registers whose inputs are still under the ECO setup margin then get
# clock pads of their own (CAPTURE CLOCK PADS below), and a last route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
remove_fillers

if {[info exists ::env(PARTITION_HOLD_UNCERTAINTY)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
      set_clock_uncertainty -hold $::env(PARTITION_HOLD_UNCERTAINTY) [get_pins [$inst getName]/clk]
    }
  }
}

source $::env(FLOW_ROOT)/flow/route/extract_routes.tcl
set spef $::env(RESULTS_DIR)/5_5_route_fix.spef
extract_routes $spef
puts [format "route_fix: before, worst setup %.1f ps, worst hold %.1f ps, %d slew violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]

# LONGEST WIRES OF EACH FAILING PATH
# The report gives each input pin's wire delay in its Delay column. The two
# longest wires over 50 ps get a repeater each.
proc long_wires {endpoint} {
  sta::redirect_string_begin
  report_checks -path_delay max -to $endpoint -fields {input_pin} -format full -digits 2
  set text [sta::redirect_string_end]
  set wires {}
  set driver ""
  foreach line [split $text "\n"] {
    if {![regexp {^\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)\s+\(} $line -> delay pin]} {
      continue
    }
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set driver ""
      continue
    }
    if {[get_property $object direction] eq "output"} {
      set driver $pin
    } elseif {$driver ne "" && $delay > 50.0} {
      lappend wires [list $driver $pin $delay]
    }
  }
  return [lrange [lsort -real -decreasing -index 2 $wires] 0 1]
}

# find_timing_paths frees its paths at the next report, so the endpoints are
# read out first.
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [$path_end pin]]
}
set repeaters {}
foreach endpoint $endpoints {
  set wires [long_wires [get_pins $endpoint]]
  if {$wires eq ""} {
    puts "route_fix: $endpoint has no wire over 50 ps, left as it is"
  }
  foreach wire $wires {
    dict set repeaters [lindex $wire 1] $wire
  }
}

# CHANGED NETS
# Cells are snapshotted before an edit; the nets of new, moved or resized cells
# lose their wires and are routed again with the flow's arguments, as the route
# ECO stage builds them.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

proc route_changes {block before step} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route_fix: $step, [dict size $changed] nets routed again"
  global_route -end_incremental
  global_connect

  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args OR_SEED -or_seed 1
  append_env_var additional_args OR_K -or_k 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_route_fix_${step}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_fix_${step}.log {*}$additional_args -verbose 1 -drc_report_iter_step 5
}

global_route -start_incremental
set before [cell_states $block]
set count 0
dict for {load wire} $repeaters {
  lassign $wire driver load delay
  set driver_xy [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY]
  set load_xy [[sta::sta_to_db_pin [get_pins $load]] getAvgXY]
  set x [expr {([lindex $driver_xy 1] + [lindex $load_xy 1]) / 2.0 / [ord::microns_to_dbu 1]}]
  set y [expr {([lindex $driver_xy 2] + [lindex $load_xy 2]) / 2.0 / [ord::microns_to_dbu 1]}]
  regexp {_(ASAP7_75t_[A-Z]+)$} [get_property [get_cells -of_objects [get_pins $load]] ref_name] -> suffix
  incr count
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER)_$suffix -load_pins [get_pins $load] -location [list $x $y] \
    -buffer_name route_fix_$count -net_name route_fix_net_$count
  puts "route_fix: $load behind route_fix_$count at $x $y ($delay ps of wire from $driver)"
}
detailed_placement
check_placement -verbose
puts "route_fix: $count repeaters"
route_changes $block $before repeaters
extract_routes $spef
puts [format "route_fix: after the repeaters, worst setup %.1f ps, worst hold %.1f ps, %d slew violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]

# CAPTURE CLOCK PADS
# In r27 the two endpoints left after the repeaters, request_address[19] and
# [17] of the read request unit, were captured 78 ps earlier than they were
# launched: their launch registers sit behind the gated start_clk leaves, which
# the tree step's leaf trim padded on the placement estimate and which arrive
# latest on the extracted routes, and their own leaf arrives early. Each top
# register whose D input is still under ECO_SETUP_MARGIN gets up to
# three pads of CLOCK_PAD_BUFFER in front of its own clock pin,
# one at a time while its input is under the margin and the paths that it
# launches keep the margin after one more pad. Hold repair to ECO_HOLD_MARGIN
# then restores the hold that the later capture costs its inputs.
proc launch_slack {register} {
  set slack 1.0
  foreach path_end [find_timing_paths -path_delay max -from [get_pins $register/CLK] -group_path_count 1] {
    set slack [expr {min($slack, [$path_end slack])}]
  }
  return $slack
}

proc endpoint_slack {pin} {
  set slack 1.0
  foreach path_end [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1] {
    set slack [expr {min($slack, [$path_end slack])}]
  }
  return $slack
}

set margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
set max_pads 3
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 20 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [$path_end pin]]
}
set skewed 0
if {$endpoints ne ""} {
  global_route -start_incremental
  set before [cell_states $block]
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[get_pins -quiet $register/CLK] eq "" || ![regexp {/D$} $endpoint]} {
      puts "route_fix: $endpoint is not the D input of a top register, left as it is"
      continue
    }
    set pads 0
    set slack [endpoint_slack $endpoint]
    while {$slack < $margin && $pads < $max_pads} {
      set launch [launch_slack $register]
      if {$launch < $margin + 20e-12} {
        puts [format "route_fix: %s launches with %.1f ps, no more pads" $register [expr {$launch * 1e12}]]
        break
      }
      set clock_pin [get_pins $register/CLK]
      lassign [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] x y
      insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [get_full_name [get_nets -of_objects $clock_pin]] \
        -load_pins [list $clock_pin] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name skew_pad_ -net_name skew_pad_net_
      incr pads
      set slack [endpoint_slack $endpoint]
    }
    incr skewed $pads
    puts [format "route_fix: %s, %d clock pads, %.1f ps estimated" $endpoint $pads [expr {$slack * 1e12}]]
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  route_changes $block $before clock_pads
  extract_routes $spef
}
puts "route_fix: $skewed capture clock pads"

puts [format "route_fix: after, worst setup %.1f ps, worst hold %.1f ps, %d slew violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

filler_placement $::env(FILL_CELLS)
check_placement
if {![design_is_routed]} {
  error "route_fix: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_5_route_fix.odb
