# BASE FLOORPLAN
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set base_width [[$block getDieArea] xMax]

# PARTITIONS AS SIGNED OFF
# Each partition takes its place and orientation from the base's final
# database, which can differ from its floorplan by the shift onto the M5
# tracks before global routing.
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN_ODB)
set placed 0
foreach frozen [[[$frozen_db getChip] getBlock] getInsts] {
  if {![[$frozen getMaster] isBlock]} {
    continue
  }
  set inst [$block findInst [$frozen getName]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [[$frozen getMaster] getName]} {
    error "eco_floorplan: [$frozen getName] of the final database is not in the floorplan database"
  }
  $inst setPlacementStatus PLACED
  $inst setOrient [$frozen getOrient]
  $inst setLocation {*}[$frozen getLocation]
  $inst setPlacementStatus FIRM
  puts "eco_floorplan: [$inst getName] at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] [$inst getOrient]"
  incr placed
}
odb::dbDatabase_destroy $frozen_db
if {$placed != 5} {
  error "eco_floorplan: expected 5 partitions in the final database, found $placed"
}

# OUTLINE AND ROWS
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)

set limit [ord::microns_to_dbu $::env(BAND_HEIGHT)]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $limit} {
    odb::dbRow_destroy $row
  }
}

# TAPS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    odb::dbInst_destroy $inst
  }
}
source $::env(TAPCELL_TCL)

# POWER GRID
# The base's straps and supply pins reach the old east edge, so all of them
# are removed and the grid is built again on the new core.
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

# EAST PINS
# A pin on the base's east edge moves onto the new east edge with its layer,
# size and y. Every other pin keeps its shape and must lie inside the new die.
set die [$block getDieArea]
set shift [expr {[$die xMax] - $base_width}]
set moved 0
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
          error "eco_floorplan: [$bterm getName] lies outside the new die"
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
    incr moved
  }
}
puts "eco_floorplan: $moved pins moved [ord::dbu_to_microns $shift] um onto the east edge"

# REPORT
set sites 0
foreach row [$block getRows] {
  incr sites [$row getSiteCount]
}
set taps 0
foreach inst [$block getInsts] {
  incr taps [expr {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)}]
}
set straps 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    incr straps [llength [$wire getWires]]
  }
}
puts [format "eco_floorplan: die %.3f x %.3f um, core %s, %d rows of %d sites, %d taps, %d supply shapes" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] {ord::dbu_to_microns $value}] \
  [llength [$block getRows]] $sites $taps $straps]

write_db $::env(RESULTS_DIR)/2_floorplan.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/2_floorplan.sdc
