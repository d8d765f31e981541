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

set width [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getWidth]]
set height [ord::dbu_to_microns [[[lindex $buffers 0] getMaster] getHeight]]
set y [expr {$core_top - $height}]
foreach inst $buffers x [list $core_left [expr {$core_right - $width}]] orientation {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "pivot_macros: [$inst getName] at $x $y $orientation"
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
