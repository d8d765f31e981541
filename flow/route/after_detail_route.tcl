# ECO ROUNDS
# Each round reads timing with parasitics extracted from the detailed routes at
# every loaded corner, repairs slew, setup and then hold, and routes the nets of
# every cell that repair or legalisation changed again. One more extraction
# follows the last round, so that the routes that the stage writes have been
# timed. The rounds after the first stop early when nothing is left to repair.
# ECO_ROUNDS = 0 leaves the routes as the router wrote them.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# The detailed-route step sets no dont-use list, so repair here could pick the
# barred cells (in r08 an HB1xp67 used as a wire buffer took 360 ps).
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

# SLEW ON THE EXTRACTED ROUTES
# repair_design sees no wire load here (EST-0027). In r11 the extracted band
# nets left 82 pins over the 320 ps limit at SS, each behind a BUFx2 or BUFx3
# placement buffer or a small inverter sized for the global routes' estimate,
# so the drivers of the pins over the limit move two sizes up, a buffer to
# x6f at least. On r11's final database with its SS parasitics that cleared all
# 82 and left setup as it was.
proc slew_violator_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# A driver's name as the timer gives it, and else with its escapes taken out
# (the timer escapes brackets, the database does not). r25's route stage
# stopped on a name that the database did not find; one that neither form
# finds is now reported and left to repair_design.
proc db_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  if {$inst eq "NULL"} {
    puts "slew: $name is no instance of the block, left to repair_design"
  }
  return $inst
}

proc larger_master {name} {
  set families {
    BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
    INV {1 2 3 4 5 6 8 11 13}
  }
  if {![regexp {^(BUF|INV)x([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $name -> family size suffix]} {
    return ""
  }
  set sizes [dict get $families $family]
  set index [lsearch -exact $sizes $size]
  if {$index < 0} {
    return ""
  }
  set next [expr {min($index + 2, [llength $sizes] - 1)}]
  if {$family eq "BUF"} {
    set next [expr {max($next, [lsearch -exact $sizes 6f])}]
  }
  if {$next <= $index} {
    return ""
  }
  return ${family}x[lindex $sizes $next]_$suffix
}

proc upsize_slew_drivers {block} {
  set count 0
  foreach name [slew_violator_drivers] {
    set inst [db_instance $block $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [larger_master [[$inst getMaster] getName]]
    if {$master eq ""} {
      puts "slew: $name ([[$inst getMaster] getName]) has no larger buffer or inverter size, left to repair_design"
      continue
    }
    replace_cell $name $master
    incr count
  }
  return $count
}

# SLEW ON WIRE-LIMITED NETS
# Where a pin stays over the limit behind a buffer or inverter that is already
# one of the largest, the wire's resistance sets the slew (r13: 12 D pins of a
# write packer FIFO on one net of 13 loads behind a BUFx10), and a larger
# driver no longer helps. The farther half of such a net's loads, by distance
# from the driver, moves behind a new buffer at their centre. A net of fewer
# than four loads gets a repeater halfway to their centre instead (r18: four
# BUFx24 each 110 um from one partition pin, whose limit is 150 ps).
proc split_wire_limited_nets {block} {
  set nets {}
  foreach name [slew_violator_drivers] {
    set inst [db_instance $block $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> family size suffix]} {
      continue
    }
    if {($family eq "BUF" && $size < 10) || ($family eq "INV" && $size < 11)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [list $iterm $suffix]
      }
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  dict for {net_name driver} $nets {
    lassign $driver driver_iterm suffix
    lassign [$driver_iterm getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [[$driver_iterm getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set repeater [expr {[llength $loads] < 4}]
    if {$repeater} {
      set far $loads
    } else {
      set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    }
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $far {
      lassign $load distance x y pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin
    }
    set centre_x [expr {double($sum_x) / [llength $far]}]
    set centre_y [expr {double($sum_y) / [llength $far]}]
    if {$repeater} {
      set centre_x [expr {($centre_x + $driver_x) / 2.0}]
      set centre_y [expr {($centre_y + $driver_y) / 2.0}]
    }
    set location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
    incr count
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER)_$suffix -load_pins [get_pins $pins] -location $location \
      -buffer_name eco_split_$count -net_name eco_split_net_$count
    puts "slew: $net_name split, [llength $pins] of [llength $loads] loads behind eco_split_$count at $location"
  }
  return $count
}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# HOLD INTO THE PARTITIONS
# Flat timing read hold into the lanes worse than their views did (r11:
# u_lane1/load_data[118] at -11.1 ps flat and -8.4 ps through the view, at FF).
# At the top the partitions' clock pins take PARTITION_HOLD_UNCERTAINTY here,
# so that hold repair leaves that margin at their inputs.
if {[info exists ::env(PARTITION_HOLD_UNCERTAINTY)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
      set_clock_uncertainty -hold $::env(PARTITION_HOLD_UNCERTAINTY) [get_pins [$inst getName]/clk]
    }
  }
}

source $::env(FLOW_ROOT)/flow/route/extract_routes.tcl
for {set round 1} {$::env(ECO_ROUNDS) > 0} {incr round} {
  extract_routes $spef
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  puts [format "eco round %d: worst setup %.1f ps, worst hold %.1f ps, %d slew violations, extracted" $round \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews]
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  if {$round > 1 && $hold >= 0 && $setup >= 0 && $slews == 0} {
    puts "eco round $round: nothing left to repair"
    break
  }
  if {$round > $::env(ECO_ROUNDS)} {
    puts "eco round $round: violations left after $::env(ECO_ROUNDS) rounds"
    break
  }

  set before [cell_states $block]
  global_route -start_incremental

  # CLOCK BALANCE ON THE EXTRACTED ROUTES
  # The top's tree was balanced on the placement estimate (after_tree.tcl). The
  # first round pads each early sink group up to the latest group's extracted
  # arrival at SS, in front of the same pad points.
  if {$round == 1 && [info exists ::env(CLOCK_BALANCE_TCL)]} {
    # The route step reads the SDC that the flow wrote, which does not load
    # the sign-off command's arrival procedures that the balance uses.
    source /opt/signoff/sdc.tcl
    source $::env(CLOCK_BALANCE_TCL)
    source $::env(RESULTS_DIR)/4_clock_groups.tcl
    # The pads' new nets have no extracted parasitics, so arrivals read after
    # an insertion are wrong, and an iterated padding ran away (u_lane2 took 25
    # pads, 829.6 ps against a target of 512.5 ps). Each group is padded once,
    # at the pad's delay that the tree step measured, and by at most
    # CLOCK_ECO_PADS.
    set arrivals {}
    set target 0.0
    dict for {group loads} $::clock_groups {
      dict set arrivals $group [group_arrival $group slow]
      set target [expr {max($target, [dict get $arrivals $group])}]
    }
    set pads 0
    dict for {group loads} $::clock_groups {
      set arrival [dict get $arrivals $group]
      set count [expr {min($::env(CLOCK_ECO_PADS), int(round(($target - $arrival) / 14e-12)))}]
      for {set i 0} {$i < $count} {incr i} {
        set iterm [sta::sta_to_db_pin [lindex [get_pins [lindex $loads 0]] 0]]
        set location [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}]
        insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -net [[$iterm getNet] getName] -load_pins [get_pins $loads] \
          -location $location -buffer_name clock_pad_ -net_name clock_pad_net_
      }
      incr pads [expr {max(0, $count)}]
      puts [format "eco round 1 clock: %-8s %.1f ps at slow against %.1f ps, %d pads" $group \
        [expr {$arrival * 1e12}] [expr {$target * 1e12}] [expr {max(0, $count)}]]
    }
    puts "eco round 1: $pads clock pads on the extracted routes"
  }
  puts "eco round $round: [upsize_slew_drivers $block] slew drivers upsized"
  puts "eco round $round: [split_wire_limited_nets $block] wire-limited nets split"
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
