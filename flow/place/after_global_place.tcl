# SCAN CHAINS
source $::env(SCAN_STITCH_TCL)

# SUPPLY PINS
# Buffers that placement added are on no supply net yet.
global_connect

# KEEP-OUTS
# Timing-driven placement keeps the buffers of its repair where it made them,
# and a buffer on a macro's input pin can sit in the macro's hard blockage,
# which only the legalizer would honour. Such cells move out now to the
# nearest blockage edge, so that the placed database keeps the keep-outs.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
      continue
    }
    lassign [$inst getLocation] x y
    set moves {}
    foreach {dx dy} [list [expr {[$box xMin] - [$cell xMax]}] 0 [expr {[$box xMax] - [$cell xMin]}] 0 \
                          0 [expr {[$box yMin] - [$cell yMax]}] 0 [expr {[$box yMax] - [$cell yMin]}]] {
      if {[$cell xMin] + $dx >= [$core xMin] && [$cell xMax] + $dx <= [$core xMax]
          && [$cell yMin] + $dy >= [$core yMin] && [$cell yMax] + $dy <= [$core yMax]} {
        lappend moves [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
    if {$moves eq ""} {
      error "after_global_place: no way out of the blockage at [$box xMin] [$box yMin] for [$inst getName]"
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance dx dy
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    incr moved
  }
}
puts "after_global_place: $moved cells moved out of hard blockages"
