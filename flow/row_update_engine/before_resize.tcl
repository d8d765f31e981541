# STRAY BUFFER CHAINS
# Timing-driven global placement keeps the buffers of its repair where it put
# them. A buffer between two pins adds the same wire length anywhere on the
# line between them, so the placer's wire-length model hardly holds it there.
# In r25 global placement left the buffers that drive trace_data[17] and
# trace_data[21] at the die's west edge, with their pins on the east edge, and
# after routing the top read -338.4 ps of setup at SS and 373 slew violations.
#
# Ahead of the repair after placement, every chain of buffers and inverters
# (each driving the next alone) is measured from the pin that drives its first
# cell to the nearest point of the box of the last cell's loads. A chain whose
# wire is more than STRAY_BUFFER_DETOUR um longer than that straight line has
# its cells set at equal steps along the line, within the band's rows. Repair
# then sizes and buffers the new wires, and the legalizer finds each cell a
# site. Each moved chain is reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set allowed [expr {$::env(STRAY_BUFFER_DETOUR) * $dbu}]

set rows_x0 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$rows_x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] rows_x0 rows_y0 rows_x1 rows_y1
  }
  set rows_x0 [expr {min($rows_x0, [$box xMin])}]
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
if {$rows_x0 eq ""} {
  error "before_resize: the block has no rows"
}

# A movable buffer or inverter with one signal input and one signal output,
# none of them on a clock: its input and output iterms, else an empty list.
proc stray_buffer_terms {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"
      || ![regexp {^(BUF|INV)x} [$master getName]]} {
    return {}
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return {}
    }
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    return {}
  }
  return [list $input $output]
}

proc stray_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The pins of a net other than the given iterm: the {x y} centre of the driver
# (an output iterm or an input port), and {{x y} kind object} of each load.
proc stray_net_pins {net skip} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $skip} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set xy [stray_centre [[$iterm getInst] getBBox]]
    } else {
      set xy [list $x $y]
    }
    if {[$iterm isOutputSignal]} {
      set driver $xy
    } else {
      lappend loads [list $xy iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set xy [stray_centre [$bterm getBBox]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $xy
    } else {
      lappend loads [list $xy bterm $bterm]
    }
  }
  return [list $driver $loads]
}

# The next cell of a chain: the buffer that is the only load of this one.
proc stray_next {output} {
  lassign [stray_net_pins [$output getNet] $output] driver loads
  if {[llength $loads] != 1} {
    return ""
  }
  lassign [lindex $loads 0] xy kind load
  if {$kind ne "iterm"} {
    return ""
  }
  set inst [$load getInst]
  if {[stray_buffer_terms $inst] eq ""} {
    return ""
  }
  return $inst
}

proc stray_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Cells that follow another buffer of a chain are not heads.
set followers {}
foreach inst [$block getInsts] {
  set terms [stray_buffer_terms $inst]
  if {$terms ne ""} {
    set next [stray_next [lindex $terms 1]]
    if {$next ne ""} {
      dict set followers [$next getName] 1
    }
  }
}

set chains 0
set cells 0
foreach inst [$block getInsts] {
  set terms [stray_buffer_terms $inst]
  if {$terms eq "" || [dict exists $followers [$inst getName]]} {
    continue
  }
  set chain [list $inst]
  set seen [dict create [$inst getName] 1]
  set output [lindex $terms 1]
  while {[set next [stray_next $output]] ne "" && ![dict exists $seen [$next getName]]} {
    lappend chain $next
    dict set seen [$next getName] 1
    set output [lindex [stray_buffer_terms $next] 1]
  }
  set input [lindex $terms 0]
  set start [lindex [stray_net_pins [$input getNet] $input] 0]
  set loads [lindex [stray_net_pins [$output getNet] $output] 1]
  if {$start eq "" || $loads eq ""} {
    continue
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0 0]
    lappend ys [lindex $load 0 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  lassign $start start_x start_y
  set end [list [expr {min(max($start_x, [lindex $xs 0]), [lindex $xs end])}] \
                [expr {min(max($start_y, [lindex $ys 0]), [lindex $ys end])}]]
  lassign $end end_x end_y
  set length 0
  set here $start
  foreach cell $chain {
    set centre [stray_centre [$cell getBBox]]
    set length [expr {$length + [stray_distance $here $centre]}]
    set here $centre
  }
  set to_box [expr {max([lindex $xs 0] - [lindex $here 0], 0, [lindex $here 0] - [lindex $xs end]) \
                    + max([lindex $ys 0] - [lindex $here 1], 0, [lindex $here 1] - [lindex $ys end])}]
  set length [expr {$length + $to_box}]
  set detour [expr {$length - [stray_distance $start $end]}]
  if {$detour <= $allowed} {
    continue
  }
  set steps [expr {[llength $chain] + 1}]
  set step 0
  foreach cell $chain {
    incr step
    set box [$cell getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {$start_x + ($end_x - $start_x) * $step / $steps - $width / 2.0}]
    set y [expr {$start_y + ($end_y - $start_y) * $step / $steps - $height / 2.0}]
    set x [expr {round(min(max($x, $rows_x0), $rows_x1 - $width))}]
    set y [expr {round(min(max($y, $rows_y0), $rows_y1 - $height))}]
    $cell setLocation $x $y
    incr cells
  }
  incr chains
  puts [format "before_resize: chain of %d from %s moved, %.1f um over the straight %.1f um, (%.1f %.1f) to (%.1f %.1f)" \
    [llength $chain] [$inst getName] [expr {$detour / $dbu}] [expr {[stray_distance $start $end] / $dbu}] \
    [expr {$start_x / $dbu}] [expr {$start_y / $dbu}] [expr {$end_x / $dbu}] [expr {$end_y / $dbu}]]
}
puts "before_resize: $chains buffer chains ($cells cells) set on their straight lines"
