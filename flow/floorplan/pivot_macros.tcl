# STAGING BUFFERS
# The two buffers stand side by side against the core's north edge, each flush
# with one side, so that no short row is left beside them. Their pins are all
# on the left edge: the west buffer is mirrored so that both face the logic
# between and below them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend names [$inst getName]
  }
}
set buffers [lmap name [lsort -dictionary $names] {$block findInst $name}]
if {[llength $buffers] != 2} {
  error "pivot_macros: expected 2 fakeregfile_128x64, found [llength $buffers]"
}

# PIN TRACKS
# A buffer's pins are 24 nm squares on M4, in one column at its edge. Two
# offsets of a few nanometres decide whether the router can reach them. Where
# no M4 track runs through the pins' centres (DRT-0419), a wire along the
# track would stick out of the pin into the buffer's obstruction, so the
# router finds no planar access and leaves some pins with a violation on every
# pass. Where an M5 track runs through the column, pin access takes a via up
# onto that one track at every pin, and detailed routing then finds no way out
# for some of them (DRT-0255). Each buffer is therefore moved down until the
# pins' centres lie on M4 tracks, and sideways until an M3 track runs through
# the pins and every M5 track clears them. Both moves stay inside the core.
proc track_in {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set first [expr {$origin + max(0, ($low - $origin + $step - 1) / $step) * $step}]
  return [expr {$first <= $high}]
}

proc align_pins {inst} {
  set tech [[ord::get_db] getTech]
  set core [[ord::get_db_block] getCoreArea]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      break
    }
  }
  lassign [$inst getLocation] x y
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set down 0
  while {![track_in $layer [expr {$centre - $down}] [expr {$centre - $down}]]} {
    incr down
    if {$down > [$layer getPitch]} {
      error "no [$layer getName] track through the pin centres of [$inst getName]"
    }
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - $down}]
  set pin [$iterm getBBox]

  set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
  set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set margin 6
  set range [expr {[$below getPitch] * [$above getPitch]}]
  for {set step 0} {$step < $range} {incr step} {
    foreach shift [list $step [expr {-$step}]] {
      set x0 [expr {[$pin xMin] + $shift}]
      set x1 [expr {[$pin xMax] + $shift}]
      if {[$box xMin] + $shift < [$core xMin] || [$box xMax] + $shift > [$core xMax]} {
        continue
      }
      if {[track_in $below [expr {$x0 + $margin}] [expr {$x1 - $margin}]]
          && ![track_in $above [expr {$x0 - $margin}] [expr {$x1 + $margin}]]} {
        $inst setLocation [expr {$x + $shift}] [expr {$y - $down}]
        return [list $shift $down]
      }
    }
  }
  error "no position puts the pins of [$inst getName] on [$below getName] tracks clear of [$above getName]"
}

set width [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getWidth]]
set height [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getHeight]]
set y [expr {$core_top - $height}]
foreach inst $buffers x [list $core_left [expr {$core_right - $width}]] orientation {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Both move down by the same few nanometres.
foreach inst $buffers {
  lassign [align_pins $inst] shift down
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "pivot_macros: %s at %.3f %.3f %s, moved %d nm across and %d nm down onto the tracks" \
    [$inst getName] [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y] [$inst getOrient] $shift $down]
}

# KEEP-OUTS
# Blockages as wide as the row halo keep global placement off the macros'
# edges too, not only the legalizer.
set keepout_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set keepout_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach inst $buffers {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
    [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
}
