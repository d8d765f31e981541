# ROW-STORE BANKS
# Pair 0 (banks 0 and 1) is a column on the west side and pair 1 (banks 2 and
# 3) a column on the east side, both flush with the core's north edge and
# sides, so that no short row is left beside them. A bank's pins are all on its
# left edge, so the west column is mirrored to face the logic between them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend names [$inst getName]
  }
}
set banks [lmap name [lsort -dictionary $names] {$block findInst $name}]
if {[llength $banks] != 4} {
  error "lane_macros: expected 4 fakeram_256x64, found [llength $banks]"
}

set width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set columns [list [list $core_left MY] [list [expr {$core_right - $width}] R0]]
foreach inst $banks index {0 1 2 3} {
  lassign [lindex $columns [expr {$index / 2}]] x orientation
  set y [expr {$core_top - ($index % 2 + 1) * $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "lane_macros: [$inst getName] at $x $y $orientation"
}

# KEEP-OUTS
# Blockages as wide as the row halo keep global placement off the macros'
# edges too, not only the legalizer.
set keepout_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set keepout_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach inst $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout_x}] [expr {[$box yMin] - $keepout_y}] \
    [expr {[$box xMax] + $keepout_x}] [expr {[$box yMax] + $keepout_y}]
}
