# SCAN CHAINS
# Chains are stitched by location once global placement has placed the scan
# flops. SCAN_CHAINS lists each chain as INDEX:CLOCK, from scan_in[INDEX] to
# scan_out[INDEX]. Flops are split between the chains of their clock along the
# edge that holds the scan pins, and each chain runs away from that edge
# through one half of its share and back through the other, so that it starts
# and ends near its pins.
# SDFH has only QN, so every hop inverts: a chain of N flops passes scan_in to
# scan_out inverted N times.
set block [ord::get_db_block]

# Net through buffers and inverters back to its source net.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
  return $net
}

proc port_of {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc micron {value} {
  return [ord::dbu_to_microns $value]
}

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. A scan port that the
# RTL ties off or leaves unread has none, so stitching puts one between the
# port and the chain, of the master that buffers the other ports.
proc port_buffer_master {block} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [regexp {^BUF} [$master getName]]} {
        return $master
      }
    }
  }
  error "scan_stitch: no buffered output port to copy a port buffer from"
}

proc port_buffer {block port name} {
  set buffer [odb::dbInst_create $block [port_buffer_master $block] $name]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# FLOPS BY CLOCK
# Each entry holds the flop's position along the scan pins' edge, then its
# distance from that edge.
set die [$block getDieArea]
set first_chain [lindex [split [lindex $::env(SCAN_CHAINS) 0] :] 0]
set pin_box [[lindex [[$block findBTerm "scan_in\[$first_chain\]"] getBPins] 0] getBBox]
set on_west [expr {[$pin_box xMin] <= [$die xMin]}]
set on_east [expr {[$pin_box xMax] >= [$die xMax]}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [port_of [source_net [[$inst findITerm CLK] getNet]]]
  lassign [$inst getLocation] x y
  if {$on_west} {
    dict lappend flops $clock [list [micron $y] [micron [expr {$x - [$die xMin]}]] $inst]
  } elseif {$on_east} {
    dict lappend flops $clock [list [micron $y] [micron [expr {[$die xMax] - $x}]] $inst]
  } else {
    dict lappend flops $clock [list [micron $x] [micron [expr {$y - [$die yMin]}]] $inst]
  }
}

# SYNCHRONIZERS
# A flop whose D comes from an asynchronous port is a synchronizer's first
# stage. Its second stage follows it directly in the chain, so that no chain
# ends on a first stage and the first stage feeds only the second.
set async_ports [env_var_or_empty SCAN_ASYNC_PORTS]
set follower {}
foreach clock [dict keys $flops] {
  foreach entry [dict get $flops $clock] {
    set inst [lindex $entry 2]
    set port [port_of [source_net [[$inst findITerm D] getNet]]]
    if {$port ni $async_ports} {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    foreach candidate [dict get $flops $clock] {
      set next [lindex $candidate 2]
      if {$next ne $inst && [source_net [[$next findITerm D] getNet]] eq $output} {
        dict set follower [$inst getName] $next
      }
    }
    if {![dict exists $follower [$inst getName]]} {
      error "scan_stitch: synchronizer [$inst getName] has no second stage"
    }
  }
}
set followers [lmap next [dict values $follower] {$next getName}]

# ORDER
proc serpentine {entries ascending} {
  set band 5.0
  set rows {}
  foreach entry $entries {
    dict lappend rows [expr {int([lindex $entry 1] / $band)}] $entry
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$ascending} {
    set keys [lreverse $keys]
  }
  set order {}
  set flip 0
  foreach row $keys {
    set sorted [lsort -real -index 0 [dict get $rows $row]]
    if {$flip} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set flip [expr {!$flip}]
  }
  return $order
}

set chains {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] index clock
  dict lappend chains $clock $index
}

set report {}
dict for {clock indices} $chains {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flop is clocked by $clock"
  }
  set members {}
  foreach entry [dict get $flops $clock] {
    if {[[lindex $entry 2] getName] ni $followers} {
      lappend members $entry
    }
  }
  set members [lsort -real -index 0 $members]
  set count [llength $members]
  set parts [llength $indices]
  set part -1
  foreach index $indices {
    incr part
    set share [lrange $members [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set half [expr {[llength $share] / 2}]
    set order [concat [serpentine [lrange $share 0 [expr {$half - 1}]] 1] \
      [serpentine [lrange $share $half end] 0]]

    # STITCH
    set port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$port getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
    } else {
      set buffer [port_buffer $block $port scan_in_buffer_$index]
      [$buffer findITerm A] connect $port_net
    }
    set previous [[$buffer findITerm Y] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in_buffered_$index]
      [$buffer findITerm Y] connect $previous
    }
    set length 0
    foreach entry $order {
      set inst [lindex $entry 2]
      set stages [list $inst]
      if {[dict exists $follower [$inst getName]]} {
        lappend stages [dict get $follower [$inst getName]]
      }
      foreach flop $stages {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        incr length
      }
    }

    # The RTL ties scan_out low: the port moves from the tie net to the last QN,
    # through the port buffer when there is one.
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer ne ""} {
      set tie_net [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $previous
    } else {
      set tie_net $port_net
      $port disconnect
      set buffer [port_buffer $block $port scan_out_buffer_$index]
      [$buffer findITerm A] connect $previous
      set output [odb::dbNet_create $block scan_out_buffered_$index]
      [$buffer findITerm Y] connect $output
      $port connect $output
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    lappend report [format "chain %2d  clock %-8s flops %6d" $index $clock $length]
  }
}

# Every scan flop must be on a chain.
set stitched 0
foreach line $report {
  incr stitched [lindex $line 5]
}
set total 0
dict for {clock entries} $flops {
  incr total [llength $entries]
}
if {$stitched != $total} {
  error "scan_stitch: $stitched of $total scan flops are on a chain"
}
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
