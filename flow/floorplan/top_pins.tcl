# TOP PINS
# Row streams on the south edge facing the memory controller, descriptors, AXI
# and test on the west edge, trace on the east edge, and the clocks and resets
# at the west end of the south edge. West and east pins stay within the band,
# where the logic behind them is. South pins stay west of the strip that the
# east neighbour takes later, so that they keep their places.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set band_top $::env(BAND_HEIGHT)
set kept_width [expr {$width * (1.0 - $::env(CEDED_FRACTION))}]

proc ports_of {block patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set free [expr {[$bterm getFirstPinPlacementStatus] eq "NONE"}]
      if {$free && [string match $pattern $name] && [$bterm getSigType] eq "SIGNAL" && $name ni $found} {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
        lappend group [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
      }
    }
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $group]] {
      lappend found [lindex $entry 2]
    }
  }
  return $found
}

proc place_along {names layer edge from to {east_x 0}} {
  set step [expr {($to - $from) / max(1, [llength $names])}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      south {
        set location [list $position 0]
        set size {0.024 0.4}
      }
      west {
        set location [list 0 $position]
        set size {0.4 0.024}
      }
      east {
        set location [list $east_x $position]
        set size {0.4 0.024}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  puts "top_pins: [llength $names] pins on the $edge edge, pitch [format %.3f $step] um"
}

place_along [ports_of $block {clk axi_clk rst_n axi_rst_n}] M5 south 1.0 5.0
place_along [ports_of $block {row_rreq_* row_rdata_* row_wr_*}] M5 south 8.0 [expr {$kept_width - 4.0}]
place_along [ports_of $block {desc_* axi_* scan_* test_mode}] M4 west 1.5 [expr {$band_top - 1.5}]
place_along [ports_of $block {trace_*}] M4 east 1.5 [expr {$band_top - 1.5}] $width

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "top_pins: [$bterm getName] has no place"
  }
}
