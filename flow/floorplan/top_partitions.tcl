# PARTITIONS
# The five partitions stand in one row on the top band, west to east: two
# lanes, the pivot partition in the middle so that the forwarding loop is
# short both ways, and two lanes mirrored so that their pivot-side ports face
# it. Channels between them are PARTITION_CHANNEL wide.
set block [ord::get_db_block]
set channel $::env(PARTITION_CHANNEL)
set band_top $::env(BAND_HEIGHT)

set lanes {}
set pivots {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lane {lappend lanes [$inst getName]}
    pivot {lappend pivots [$inst getName]}
  }
}
if {[llength $lanes] != 4 || [llength $pivots] != 1} {
  error "top_partitions: expected 4 lanes and 1 pivot, found [llength $lanes] and [llength $pivots]"
}
set lanes [lsort -dictionary $lanes]
set row [list {*}[lrange $lanes 0 1] {*}$pivots {*}[lrange $lanes 2 3]]

# A partition's pins lie on its own M5 tracks. Each partition is shifted by
# less than half a pitch so that its clock pin, and with it every pin, is
# centred on a top M5 track: the router finds no access point on a 24 nm pin
# that misses the tracks (DRT-0073).
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] track_origin track_count track_step

set x $channel
foreach name $row orientation {R0 R0 R0 MY MY} {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $band_top] -orientation $orientation -exact
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set shift [expr {round(double($pin_x - $track_origin) / $track_step) * $track_step + $track_origin - $pin_x}]
  lassign [$inst getLocation] inst_x inst_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$inst_x + $shift}] $inst_y
  $inst setPlacementStatus FIRM
  puts "top_partitions: $name at [ord::dbu_to_microns [expr {$inst_x + $shift}]] $band_top $orientation"
  set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $channel}]
}

# BAND ROWS
# The top's cells stay in the band: rows above it would only give channel and
# edge slivers that no tap reaches.
set limit [ord::microns_to_dbu $band_top]
foreach row_object [$block getRows] {
  if {[lindex [$row_object getOrigin] 1] + [[$row_object getSite] getHeight] > $limit} {
    odb::dbRow_destroy $row_object
  }
}

# CEDED STRIP
# The east strip that the neighbour takes later holds no cell, so the rows end
# at its edge. Wires to the trace pins still cross it.
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set strip_x [ord::microns_to_dbu [expr {$die_width * (1.0 - $::env(CEDED_FRACTION))}]]
foreach row_object [$block getRows] {
  set site [$row_object getSite]
  lassign [$row_object getOrigin] origin_x origin_y
  set spacing [$row_object getSpacing]
  set sites [expr {($strip_x - $origin_x) / $spacing}]
  if {$sites < [$row_object getSiteCount]} {
    set name [$row_object getName]
    set orient [$row_object getOrient]
    odb::dbRow_destroy $row_object
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}
