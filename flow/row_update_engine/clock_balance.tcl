# CLOCK ARRIVAL
# Arrivals are in seconds, by scene, each the mean of the early and the late
# arrival of a rising edge. A partition's registers are its clock pin's arrival
# plus the latency that its view gives for the pin (min_clock_tree_path and
# max_clock_tree_path). PARTITION_CLOCK_LATENCY, a dict of cell, scene and
# picoseconds, stands in for views written without a built tree.
proc view_latency {cell scene} {
  if {[info exists ::env(PARTITION_CLOCK_LATENCY)] && [dict exists $::env(PARTITION_CLOCK_LATENCY) $cell $scene]} {
    set value [expr {[dict get $::env(PARTITION_CLOCK_LATENCY) $cell $scene] * 1e-12}]
    return [list $value $value]
  }
  set variable ADDITIONAL_[string toupper $scene]_LIBS
  foreach file $::env($variable) {
    if {[file tail $file] ne "${cell}_${scene}.lib"} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      error "clock_balance: $file is not in picoseconds"
    }
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
      error "clock_balance: $file has no clk pin"
    }
    set found {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"}]
      if {![regexp -start $start $pattern $text -> value]} {
        error "clock_balance: no ${kind}_clock_tree_path on the clk pin in $file"
      }
      lappend found [expr {$value * 1e-12}]
    }
    return $found
  }
  error "clock_balance: no $scene view of $cell in $variable"
}

proc pin_arrival {name clock} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    error "clock_balance: $clock does not reach $name"
  }
  return [dict get $times $clock]
}

# Mean, earliest and latest arrival at the top's own registers of one clock.
proc register_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set low {}
  set high {}
  dict for {pin corners} $pins {
    dict for {scene time} $corners {
      if {![dict exists $low $scene] || $time < [dict get $low $scene]} {
        dict set low $scene $time
      }
      if {![dict exists $high $scene] || $time > [dict get $high $scene]} {
        dict set high $scene $time
      }
    }
  }
  set result {}
  dict for {scene mean} $means {
    dict set result $scene [list $mean [dict get $low $scene] [dict get $high $scene]]
  }
  return $result
}

# Partition instances and their masters, west to east.
proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [list [lindex [$inst getLocation] 0] [$inst getName] [[$inst getMaster] getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lrange $entry 1 2}]
}

# Arrival at every sink group: each clock's top registers and each partition's
# registers, as {group {scene {mean earliest latest}}}.
proc sink_arrivals {} {
  set result {}
  foreach clock {clk axi_clk} {
    dict set result $clock [register_arrival $clock]
  }
  foreach entry [partition_instances] {
    lassign $entry name cell
    set groups {}
    dict for {scene time} [pin_arrival $name/clk clk] {
      lassign [view_latency $cell $scene] early late
      dict set groups $scene [list [expr {$time + ($early + $late) / 2}] [expr {$time + $early}] [expr {$time + $late}]]
    }
    dict set result $name $groups
  }
  return $result
}

# FLAT REPORT
# Insertion delay of each clock and skew across every register of both
# clocks and all levels, at each scene.
proc report_flat_clocks {file} {
  set arrivals [sink_arrivals]
  set report [open $file a]
  puts $report [format "%-8s %-10s %10s %10s %10s" scene group mean_ps early_ps late_ps]
  set scenes [dict keys [dict get $arrivals clk]]
  foreach scene $scenes {
    set low {}
    set high {}
    dict for {group times} $arrivals {
      lassign [dict get $times $scene] mean early late
      puts $report [format "%-8s %-10s %10.1f %10.1f %10.1f" $scene $group [expr {$mean * 1e12}] \
        [expr {$early * 1e12}] [expr {$late * 1e12}]]
      set clock [expr {$group eq "axi_clk" ? "axi_clk" : "clk"}]
      if {![dict exists $high $clock] || $late > [dict get $high $clock]} {
        dict set high $clock $late
      }
      lappend low $early
    }
    set all_late [tcl::mathfunc::max {*}[dict values $high]]
    set all_early [tcl::mathfunc::min {*}$low]
    puts $report [format "%-8s insertion clk %.1f ps, axi_clk %.1f ps, skew over all registers %.1f ps" $scene \
      [expr {[dict get $high clk] * 1e12}] [expr {[dict get $high axi_clk] * 1e12}] \
      [expr {($all_late - $all_early) * 1e12}]]
  }
  puts $report ""
  close $report
}

# LEAF TRIM
# Pads the input of every leaf driver of a clock's tree whose registers arrive
# early, so that each leaf lands near the 90th percentile of the registers'
# arrivals at the scene. The tree builder leaves about 100 ps between leaves
# behind the clock gates and the others, which alone would use up the skew
# limit. Returns the pad count.
proc leaf_means {clock scene} {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    set net [$pin net]
    dict lappend leaves [get_full_name $net] [list $pin [dict get $corners $scene]]
  }
  set result {}
  dict for {net entries} $leaves {
    set times [lmap entry $entries {lindex $entry 1}]
    dict set result $net [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
      [lindex $entries 0 0]]
  }
  return $result
}

proc leaf_input {pin} {
  set driver [get_pins -of_objects [$pin net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set inst [[lindex $driver 0] instance]
  foreach name {A CLK} {
    set input [$inst find_pin $name]
    if {$input ne "NULL" && $input ne ""} {
      return $input
    }
  }
  return ""
}

proc pad_pin {pin cell} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -buffer_cell $cell -net [get_full_name [$pin net]] -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_pad_ -net_name clock_pad_net_
}

proc trim_leaves {clock scene cell} {
  set means [leaf_means $clock $scene]
  set weighted {}
  dict for {net entry} $means {
    lassign $entry mean sinks
    lappend weighted [list $mean $sinks]
  }
  set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
  set seen 0
  foreach entry [lsort -real -index 0 $weighted] {
    incr seen [lindex $entry 1]
    set target [lindex $entry 0]
    if {$seen >= 0.9 * $total} {
      break
    }
  }
  set added 0
  set step 13e-12
  for {set round 0} {$round < 2} {incr round} {
    set padded 0
    dict for {net entry} $means {
      lassign $entry mean sinks pin
      set count [expr {min(8, int(round(($target - $mean) / $step)))}]
      if {$count < 1} {
        continue
      }
      set input [leaf_input $pin]
      if {$input eq ""} {
        continue
      }
      for {set i 0} {$i < $count} {incr i} {
        pad_pin $input $cell
      }
      incr padded
      incr added $count
    }
    estimate_parasitics -placement
    puts [format "clock_balance: %s trim round %d to %.1f ps, %d leaves padded" $clock $round \
      [expr {$target * 1e12}] $padded]
    set means [leaf_means $clock $scene]
  }
  return $added
}

# ONE INSERTION TARGET
# Pads every group of pads (group to load pins) up to the latest group's mean
# arrival at the scene, in front of the group's load pins, with parasitics
# from estimate (placement) or from the loaded SPEF (extracted). Returns the
# pad count.
proc group_arrival {group scene} {
  if {$group in {clk axi_clk}} {
    return [lindex [dict get [register_arrival $group] $scene] 0]
  }
  set cell [[[[ord::get_db_block] findInst $group] getMaster] getName]
  lassign [view_latency $cell $scene] early late
  return [expr {[dict get [pin_arrival $group/clk clk] $scene] + ($early + $late) / 2}]
}

proc update_clock_parasitics {source} {
  if {$source eq "placement"} {
    estimate_parasitics -placement
  }
}

proc pad_groups {pads scene pad_cell tag {source placement}} {
  set target 0.0
  dict for {group loads} $pads {
    set arrival [group_arrival $group $scene]
    puts [format "%s: %-8s %.1f ps at %s before padding" $tag $group [expr {$arrival * 1e12}] $scene]
    set target [expr {max($target, $arrival)}]
  }
  puts [format "%s: insertion target %.1f ps at %s" $tag [expr {$target * 1e12}] $scene]

  set total 0
  dict for {group loads} $pads {
    set arrival [group_arrival $group $scene]
    set step 14e-12
    set added 0
    for {set round 0} {$round < 3} {incr round} {
      set count [expr {min(60, int(round(($target - $arrival) / $step)))}]
      if {$count < 1} {
        break
      }
      for {set i 0} {$i < $count} {incr i} {
        set iterm [sta::sta_to_db_pin [lindex [get_pins [lindex $loads 0]] 0]]
        set location [lmap value [[$iterm getInst] getLocation] {ord::dbu_to_microns $value}]
        insert_buffer -buffer_cell $pad_cell -net [[$iterm getNet] getName] -load_pins [get_pins $loads] \
          -location $location -buffer_name clock_pad_ -net_name clock_pad_net_
      }
      incr added $count
      update_clock_parasitics $source
      set now [group_arrival $group $scene]
      if {$now > $arrival} {
        set step [expr {($now - $arrival) / $count}]
      }
      set arrival $now
    }
    incr total $added
    puts [format "%s: %-8s %2d pads, %.1f ps at %s" $tag $group $added [expr {$arrival * 1e12}] $scene]
  }
  return $total
}

# SINK SPLIT
# The tree builder clusters a clock net's registers only from about 200 sinks
# up. Below that, the H-tree of a gated net ends in leaves that drive every
# register of their region, and where the registers behind one gate spread
# along the band (the write packer's FIFO entries lie from x = 300 to 500 um),
# a leaf drives clock pins up to 136 um away: 246 ps of slew at SS on the
# extracted routes, against the clock slew limit of 60 ps (r28). Every leaf
# net of a clock whose slowest register clock pin is over the target at the
# placement estimate has all its register clock pins cut into groups no wider
# than the diameter (width plus height) and no larger than the sink count,
# each behind a buffer of its own at the group's centre, so that every
# register of the net stays at one depth. The leaf trim that follows pads each
# group's buffer like any other leaf. Returns the counts of nets split and of
# buffers added.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Groups of {pin x y}: each starts from the remaining pin farthest from the
# remaining pins' centre and takes the nearest pins while the group's box
# stays within the diameter.
proc sink_groups {entries diameter sinks} {
  set groups {}
  while {[llength $entries]} {
    set cx [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    set seed [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {
      list [expr {abs([lindex $entry 1] - $cx) + abs([lindex $entry 2] - $cy)}] $entry
    }]] 0 1]
    lassign $seed pin sx sy
    set by_distance [lsort -real -index 0 [lmap entry $entries {
      list [expr {abs([lindex $entry 1] - $sx) + abs([lindex $entry 2] - $sy)}] $entry
    }]]
    lassign [list $sx $sx $sy $sy] x0 x1 y0 y1
    set group {}
    set rest {}
    foreach item $by_distance {
      lassign [lindex $item 1] pin x y
      set nx0 [expr {min($x0, $x)}]
      set nx1 [expr {max($x1, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set ny1 [expr {max($y1, $y)}]
      if {[llength $group] < $sinks && ($nx1 - $nx0) + ($ny1 - $ny0) <= $diameter} {
        lappend group [lindex $item 1]
        lassign [list $nx0 $nx1 $ny0 $ny1] x0 x1 y0 y1
      } else {
        lappend rest [lindex $item 1]
      }
    }
    lappend groups $group
    set entries $rest
  }
  return $groups
}

proc split_slow_leaves {clock target diameter sinks cell} {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    if {[[sta::sta_to_db_pin $pin] getInst] ne "NULL" && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict lappend leaves [get_full_name [$pin net]] $pin
    }
  }
  set split 0
  set added 0
  dict for {net loads} $leaves {
    set worst 0.0
    foreach pin $loads {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $target} {
      continue
    }
    set entries [lmap pin $loads {list $pin {*}[pin_location $pin]}]
    set groups [sink_groups $entries $diameter $sinks]
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -net $net -load_pins [lmap entry $group {lindex $entry 0}] \
        -location [list $x $y] -buffer_name clock_split_ -net_name clock_split_net_
      incr added
    }
    puts [format "clock_balance: %s %d register clock pins, slowest %.1f ps, in %d groups" $net [llength $loads] \
      $worst [llength $groups]]
    incr split
  }
  estimate_parasitics -placement
  set worst 0.0
  set over 0
  dict for {net loads} $leaves {
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $target} {
        incr over
      }
    }
  }
  puts [format "clock_balance: %s after the split, slowest register clock pin %.1f ps, %d over %.1f ps" $clock \
    $worst $over $target]
  return [list $split $added]
}
