# BASE LAYOUT
# The revision starts from the base's routed, filled database. Cells and clock
# tree stay where they are, and only the nets that the new edge touches get new
# global routes. The detailed router then routes every net again from its
# guides, because it keeps no wire of a database that it did not route in the
# same session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_strip_base.odb 5_1_strip_base.sdc
set block [ord::get_db_block]
set base_die [$block getDieArea]
set base_width [$base_die xMax]
set die_width [ord::microns_to_dbu [lindex $::env(DIE_AREA) 2]]
set core_right [ord::microns_to_dbu [lindex $::env(CORE_AREA) 2]]

proc location_of {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [location_of $inst]
}

# FILL AND EAST END CAPS
# Fill goes in again at the end. The end caps on the base's row ends are
# replaced by new ones on the new row ends.
remove_fillers
set end_caps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [[$inst getBBox] xMax] > $core_right} {
    odb::dbInst_destroy $inst
    incr end_caps
  }
}
puts "eco_strip: $end_caps end caps removed from the base's row ends"

# OUTLINE, ROWS AND TRACKS
# The base's rows are kept as they are, so rows that the base's floorplan cut
# under the partitions' halos stay cut, and those that reach past the new core
# end at its edge. The core keeps the base's origin, so every placed cell stays
# on its sites.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend rows [list [$row getName] [$row getSite] $x $y [$row getOrient] [$row getDirection] \
    [$row getSiteCount] [$row getSpacing]]
}
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set cut_rows {}
foreach row $rows {
  lassign $row name site x y orient direction count spacing
  set kept [expr {min($count, ($core_right - $x) / $spacing)}]
  set new_row [odb::dbRow_create $block $name $site $x $y $orient $direction $kept $spacing]
  if {$kept < $count} {
    lappend cut_rows $new_row
  }
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

# NEW END CAPS
# One on the new east end of each cut row, fixed, and the cells under them
# move west.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
foreach row $cut_rows {
  set bbox [$row getBBox]
  set inst [odb::dbInst_create $block $tap_master "eco_end_cap_[$row getName]"]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$bbox xMax] - [$tap_master getWidth]}] [$bbox yMin]
  $inst setPlacementStatus FIRM
}

# Only cells near the new edge may move in legalisation.
set edge_zone [expr {$core_right - [ord::microns_to_dbu 20]}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getBBox] xMax] < $edge_zone} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# POWER GRID
# The grid is built again on the new core by the base's script. West of the
# edge it lies where the base's did.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source $::env(PDN_TCL)
pdngen
if {[info exists ::env(POST_PDN_TCL)]} {
  source $::env(POST_PDN_TCL)
}
global_connect

# EAST PINS
# A pin on the base's east edge moves onto the new east edge with its layer,
# size and y. Every other pin keeps its shape and must lie inside the new die.
set die [$block getDieArea]
set shift [expr {[$die xMax] - $base_width}]
set moved_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {[lsearch -index 3 -integer $boxes $base_width] < 0} {
      foreach box $boxes {
        lassign $box layer x_min y_min x_max y_max
        if {$x_min < [$die xMin] || $x_max > [$die xMax] || $y_min < [$die yMin] || $y_max > [$die yMax]} {
          error "eco_strip: [$bterm getName] lies outside the new die"
        }
      }
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      odb::dbBox_create $bpin $layer [expr {$x_min + $shift}] $y_min [expr {$x_max + $shift}] $y_max
    }
    $bpin setPlacementStatus $status
    lappend moved_pins $bterm
  }
}
puts "eco_strip: [llength $moved_pins] pins moved [ord::dbu_to_microns $shift] um onto the east edge"

# NETS ROUTED AGAIN
# The base's routing layers and adjustments, as in its global route.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
# Those of the moved pins, of every cell that moved, new or gone, and every
# net routed near or beyond the new edge.
global_route -start_incremental
set changed {}
foreach bterm $moved_pins {
  dict set changed [[$bterm getNet] getName] [$bterm getNet]
}
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [location_of $inst]} {
    continue
  }
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
    incr moved_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# Tcl cannot read a wire's extent, so a net counts as beyond the edge when its
# global route guides reach within STRIP_GUIDE_MARGIN of it. The router stays
# inside its guides, and the strip check of the final layout catches a miss.
set guide_limit [expr {$die_width - [ord::microns_to_dbu $::env(STRIP_GUIDE_MARGIN)]}]
set beyond 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getBox] xMax] > $guide_limit} {
      dict set changed [$net getName] $net
      incr beyond
      break
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_strip: $moved_cells cells moved, $beyond nets routed near or beyond the new edge, [dict size $changed] nets routed again"
global_route -end_incremental

# The router takes every net again from its guides. The base's wires go first:
# with them in place, pin access stopped on a register 350 um from the edge
# that the edit had not touched (DRT-1231, r22).
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_strip: $cleared nets cleared of the base's wires"

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$::all_args
if {![design_is_routed]} {
  error "eco_strip: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_strip_base.sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# TIMING ON THE NEW ROUTES
# The routes are timed on extracted parasitics, as in the base's route stage.
# Only if the edit left a violation does one repair round follow, and its
# database replaces the one written above. The clock tree is the base's and is
# not balanced again.
set_propagated_clock [all_clocks]
source $::env(FLOW_ROOT)/flow/route/extract_routes.tcl
extract_routes $::env(RESULTS_DIR)/5_2_route_strip.spef
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set slews [sta::max_slew_violation_count]
puts [format "eco_strip: worst setup %.1f ps, worst hold %.1f ps, %d slew violations, extracted" \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
# A repair round follows, as in the base's route stage, when the new routes
# leave a pin over its slew limit, a setup miss, or hold under the base's
# repair margin ECO_HOLD_MARGIN. On r22's base the routes left 3 lane input
# pins over 150 ps and hold at +5.5 ps, and flat timing over all levels read
# -1.1 ps of hold at SS into the top's fill register, where a block's hold
# reads 4 to 6 ps worse than through its views. The repair resizes and
# buffers top cells only; the partitions and the clock tree stay as they are.
# It reads the base's margins and PARTITION_HOLD_UNCERTAINTY.
if {$setup < 0 || $hold < $::env(ECO_HOLD_MARGIN) * 1e-12 || $slews > 0} {
  unset -nocomplain ::env(CLOCK_BALANCE_TCL)
  # Up to two rounds, as in the base's route stage; the second runs only if
  # the first leaves a violation. A round's detailed route also routes again
  # nets that it did not touch, beside those that it did, and their timing is
  # read only by the next extraction. In the first trial on r22's base the one
  # round met its margins, and its detailed route then gave the port net of
  # row_rdata_data[208] a route 7 fF shorter, whose hold went from +12.9 ps to
  # -2.1 ps.
  set ::env(ECO_ROUNDS) 2
  # The clock tree's cells and sinks keep their places ([frozen] clock_tree in
  # the revision's sign-off configuration): they are locked through the
  # rounds' legalisation, which then moves new, resized and other data cells
  # only.
  set clock_cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set clock_cells [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $clock_cells {
    $inst setPlacementStatus LOCKED
  }
  puts "eco_strip: [dict size $clock_cells] clock tree cells and sinks locked through the repair rounds"
  # On r18's base the round's detailed route stopped with DRT-1231 (a pin
  # without access point) on a register whose net the round had not touched.
  # The router then gets every signal net again, from the guides that it
  # already holds: it keeps no wire of a session that stopped.
  if {[catch {source $::env(FLOW_ROOT)/flow/route/after_detail_route.tcl} message]} {
    if {![string match "*DRT-1231*" $message]} {
      error $message
    }
    set destroyed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco_strip: the repair round's detailed route stopped on DRT-1231; $destroyed nets routed again"
    detailed_route {*}$::all_args
  }
  dict for {name inst} $clock_cells {
    $inst setPlacementStatus PLACED
  }
  if {![design_is_routed]} {
    error "eco_strip: the design has unrouted nets after the repair rounds"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
