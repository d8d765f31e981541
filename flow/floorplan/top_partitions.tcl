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

set x $channel
foreach name $row orientation {R0 R0 R0 MY MY} {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $band_top] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "top_partitions: $name at $x $band_top $orientation"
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
