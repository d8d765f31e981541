# PLACEMENT BLOCKAGES
# Global placement spreads cells over the partitions too, and only the
# legalizer moved them into the band (r18: 1,662 cells on the partitions in the
# placed database). A hard blockage over each partition lets the step after
# global placement move them out to its edge. They are made after the macro
# placement step, whose area check counts them as taken (MPL-0065).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
