# CLOCK TREE PINS
# Each clock's tree runs from its source through buffers, inverters, gates and
# muxes to the clock pins of registers and macros. A pin is a sink when the
# clock goes no further from it.
proc tree_of {source} {
  set pins [dict create]
  set sinks {}
  set queue [list $source]
  set head 0
  while {$head < [llength $queue]} {
    set pin [lindex $queue $head]
    incr head
    if {[dict exists $pins $pin]} {
      continue
    }
    dict set pins $pin 1
    set onward 0
    set checked 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {wire combinational}} {
          if {[sta::is_clock [$edge to_pin]]} {
            lappend queue [$edge to_pin]
            incr onward
          }
        } elseif {$role in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
          incr checked
        }
      }
      $edges finish
    }
    if {!$onward && $checked} {
      lappend sinks $pin
    }
  }
  return [list [dict keys $pins] $sinks]
}

# The edge of the clock pin that launches or captures.
proc active_edge {pin} {
  set active rise
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  return $active
}

# {clock {late early}} at the pin's active edge, less the clock's edge time.
proc latencies {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $pin]
  foreach side {max min} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
      if {$side eq "max"} {
        if {![dict exists $found $clock late] || $time > [dict get $found $clock late]} {
          dict set found $clock late $time
        }
      } elseif {![dict exists $found $clock early] || $time < [dict get $found $clock early]} {
        dict set found $clock early $time
      }
    }
    $paths finish
  }
  return $found
}

proc level_of {pin} {
  set name [get_full_name $pin]
  foreach instance $::flat::instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# SINKS AND SLEWS
# A clock's sinks are split into registers and macro clock pins, and counted
# by the level that holds them. The arrivals are searched first, because the
# path iterators only read them.
sta::worst_slack_cmd max
set reached {}
foreach clock [sta::all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} {
    continue
  }
  if {![$clock is_propagated]} {
    puts "CLOCK $name ideal"
    continue
  }
  set pins {}
  set sinks {}
  foreach source [$clock sources] {
    lassign [tree_of $source] found ends
    lappend pins {*}$found
    lappend sinks {*}$ends
  }

  set limit ""
  foreach {limited value} $::flat::clock_slew_limits {
    if {$limited eq "*" || $limited eq $name} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over "[get_full_name $pin] $slew"
    }
  }
  puts [format "SLEW %s pins %d worst_ps %.1f at %s limit_ps %s over %d" $name [llength $pins] $worst $worst_pin \
    [expr {$limit eq "" ? "none" : $limit}] [llength $over]]
  foreach entry [lrange $over 0 9] {
    puts "SLEW over $name $entry"
  }

  set groups {}
  foreach pin $sinks {
    set cell [get_name [[$pin instance] cell]]
    set kind [expr {[regexp {^fake(ram|regfile)_} $cell] ? "macro" : "register"}]
    dict for {arrived times} [latencies $pin] {
      if {$arrived ne $name || ![dict exists $times late] || ![dict exists $times early]} {
        continue
      }
      dict set reached $pin 1
      set key [list $kind [level_of $pin]]
      set late [dict get $times late]
      set early [dict get $times early]
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $late $late $early [get_full_name $pin] [get_full_name $pin]]
      }
      lassign [dict get $groups $key] count late_min late_max early_min first last
      if {$late < $late_min} {
        set late_min $late
        set first [get_full_name $pin]
      }
      if {$late > $late_max} {
        set late_max $late
        set last [get_full_name $pin]
      }
      dict set groups $key [list [incr count] $late_min $late_max [expr {min($early_min, $early)}] $first $last]
    }
  }
  dict for {key values} $groups {
    lassign $values count late_min late_max early_min first last
    puts [format "CLOCK %s %s %s sinks %d late_min_ps %.1f late_max_ps %.1f early_min_ps %.1f first %s last %s" \
      $name {*}$key $count $late_min $late_max $early_min $first $last]
  }
}

# UNCLOCKED REGISTERS
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {![dict exists $reached $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "UNCLOCKED [llength $unclocked] [lrange $unclocked 0 4]"
