# CHANNEL BRIDGES
# An M6 strap joins each supply pin of a partition to the pin at the same height
# of its east neighbour, with V6 arrays onto the channel's M7 straps. Without
# them a pin end far from a bump of its rail is fed only through the
# partition's own M6, and the pivot partition's VDD pins read 4.9% over the
# top's grid (r15, r19).
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]

set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {lane pivot}} {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
}
set row [lsort -integer -index 0 $row]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # V6 arrays and M7 straps that pdngen built
  array unset via_by_height
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"} {
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6"} {
              set via_by_height([$box getDY]) $via
            }
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "M7"} {
        lappend straps [list [$shape xMin] [$shape xMax]]
      }
    }
  }

  set bridges [odb::dbSWire_create $net ROUTED]
  set count 0
  set previous {}
  foreach entry $row {
    set pins {}
    foreach geometry [[[lindex $entry 1] findITerm $net_name] getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M6"} {
        dict set pins [list [$rect yMin] [$rect yMax]] [list [$rect xMin] [$rect xMax]]
      }
    }
    dict for {range span} $pins {
      if {![dict exists $previous $range]} {
        continue
      }
      set x0 [lindex [dict get $previous $range] 1]
      set x1 [lindex $span 0]
      lassign $range y0 y1
      if {![info exists via_by_height([expr {$y1 - $y0}])]} {
        error "top_bridges: no V6 array onto an M6 strap of [ord::dbu_to_microns [expr {$y1 - $y0}]] um on $net_name"
      }
      odb::dbSBox_create $bridges $m6 $x0 $y0 $x1 $y1 STRIPE
      incr count
      foreach strap $straps {
        lassign $strap left right
        if {$left >= $x0 && $right <= $x1} {
          odb::dbSBox_create $bridges $via_by_height([expr {$y1 - $y0}]) \
            [expr {($left + $right) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        }
      }
    }
    set previous $pins
  }
  puts "top_bridges: $count M6 bridges on $net_name"
}
