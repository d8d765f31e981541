# PARTITIONS ON TRACK
# A partition's pins lie on its own M5 tracks, and the router finds no access
# point on a 24 nm pin that misses the top's M5 tracks (DRT-0073 on the lanes'
# clock pins). Each partition moves by less than half a pitch in x so that its
# clock pin, and with it every pin, is centred on a top M5 track. The rows stop
# below the partitions, so no cell is disturbed.
set block [ord::get_db_block]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set shift [expr {round(double($pin_x - $track_origin) / $track_step) * $track_step + $track_origin - $pin_x}]
  if {$shift != 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    puts "before_global_route: [$inst getName] moved [expr {$shift}] nm onto the M5 tracks"
  }
}

# ROUTING RESOURCES
# The band carries the top's cells and every bus between the partitions east
# and west. On the first band of 28 um, with the platform's 25% reserve on every
# layer, global routing kept about 10,600 gcells one or two tracks over. The top
# keeps 10%.
set_global_routing_layer_adjustment M2-M7 0.10

# CONGESTION LEFT
# The stock script passes -allow_congestion to its first global route alone,
# and its incremental routes around repair then stop on any overflow that is
# left (GRT-0116). Every call is allowed to leave overflow, and with
# SKIP_INCREMENTAL_REPAIR the incremental calls, which then change nothing, are
# skipped.
rename global_route global_route_stock
proc global_route {args} {
  set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
  if {$incremental && $::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER)} {
    puts "before_global_route: global_route $args skipped"
    return
  }
  global_route_stock {*}$args -allow_congestion
}

# CLOCK NET RULES
# The tree's double-spacing rule left global routing unable to clear the band
# and made it drop the rule one net at a time, 30 iterations each (GRT-0273).
# Every clock net, the spine's included, takes the default rule, which also
# leaves the lanes' clock pins reachable between their neighbours. With the
# spine's 23 nets kept at double width and spacing (r22), global routing dropped
# the rule again on the five that reach a partition's clock pin, and detailed
# routing stalled at 47 violations from its tenth iteration on, all on the
# spine's wide wires: rect-only at their vias on M4 and M5, and spacing at the
# partitions' clock pins. r18 routed clean with every rule cleared here, and its
# clocks over all levels met their limits.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "before_global_route: $cleared clock nets take the default rule"

# SLEW MARGIN
# The flow's repair after global route reads SLEW_MARGIN; placement's repair
# runs without one (backend.mk).
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
puts "before_global_route: slew repair with a $::env(SLEW_MARGIN)% margin"
