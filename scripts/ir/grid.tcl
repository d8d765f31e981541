# SUPPLY GRID DUMP
# Writes the supply wiring of a routed database as text: every special wire,
# every via with its cut count, the hardened partitions' supply pins and each
# cell's supply pin.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IR_DUMP) w]
fconfigure $out -buffersize 1000000

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc box {shape} {
  return "[um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
}

# Cut count and cut extent of each via definition, counted once.
proc via_cuts {via} {
  set name [$via getName]
  if {[info exists ::cuts($name)]} {
    return $::cuts($name)
  }
  set count 0
  set bounds {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      continue
    }
    incr count
    set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$bounds eq {}} {
      set bounds $corners
    } else {
      lassign $bounds x0 y0 x1 y1
      set bounds [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
        [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
    }
  }
  set ::cuts($name) [list $count {*}$bounds]
  return $::cuts($name)
}

# DIE AND PARTITIONS
puts $out "DIE [box [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  puts $out "BLOCK [$inst getName] [$master getName] [$inst getOrient] [box [$inst getBBox]]"
  foreach net_name {VDD VSS} {
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      puts $out "UNCONNECTED [$inst getName] $net_name"
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      puts $out "PIN [$inst getName] $net_name [$layer getName] [box $rect]"
    }
  }
}

# SPECIAL WIRING
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts $out "MISSING_NET $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        lassign [via_cuts $via] count x0 y0 x1 y1
        lassign [$shape getViaXY] origin_x origin_y
        set cut_box "[um [expr {$origin_x + $x0}]] [um [expr {$origin_y + $y0}]] [um [expr {$origin_x + $x1}]] [um [expr {$origin_y + $y1}]]"
        puts $out "VIA $net_name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $count $cut_box"
      } else {
        puts $out "WIRE $net_name [[$shape getTechLayer] getName] [$shape getWireShapeType] [box $shape]"
      }
    }
  }
}

# CELL SUPPLY PINS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $out "CELL [$inst getName] - [[$iterm getMTerm] getName]"
      continue
    }
    set bounds [$iterm getBBox]
    puts $out "CELL [$inst getName] [$net getName] [box $bounds]"
  }
}
close $out
puts "IR dump written"
