# ECO ROUNDS
# Each round reads timing with parasitics extracted from the detailed routes at
# every loaded corner, repairs slew, setup and then hold, and routes the nets of
# every cell that repair or legalisation changed again. ECO_ROUNDS = 0 leaves
# the routes as the router wrote them.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# The detailed-route step sets no dont-use list, so repair here could pick the
# barred cells (in r08 an HB1xp67 used as a wire buffer took 360 ps).
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco round %d: worst setup %.1f ps, worst hold %.1f ps, extracted" $round \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  if {$hold >= 0 && $setup >= 0} {
    break
  }

  set before [cell_states $block]
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  detailed_placement
  check_placement -verbose

  # Nets of new, moved or resized cells lose their wires and are routed again.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]} {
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [dict size $changed] nets routed again"
  global_route -end_incremental
  global_connect
  detailed_route {*}$::all_args
}
