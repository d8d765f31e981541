# PARTITION PINS
# Every signal pin is on the south edge on M5, facing the top's band, in
# interface groups from west to east (PIN_GROUPS). The clock pin is at the
# middle of the edge.
set block [ord::get_db_block]
set edge_length [ord::dbu_to_microns [[$block getDieArea] dx]]

set ordered {}
foreach prefix $::env(PIN_GROUPS) {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne "clk" && [string match $prefix* $name] && [lsearch -exact $ordered $name] < 0} {
      regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
      lappend group [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
    }
  }
  foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $group]] {
    lappend ordered [lindex $entry 2]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ne "clk" && [lsearch -exact $ordered $name] < 0} {
    error "partition_pins: $name is in no group of PIN_GROUPS"
  }
}

set margin 2.0
set clock_gap 1.0
set middle [expr {$edge_length / 2.0}]
set west [lrange $ordered 0 [expr {[llength $ordered] / 2 - 1}]]
set east [lrange $ordered [expr {[llength $ordered] / 2}] end]
set pitch [expr {($middle - $clock_gap - $margin) / max(1, [llength $west])}]

place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.4} -force_to_die_boundary
set x $margin
foreach name $west {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
set x [expr {$middle + $clock_gap}]
foreach name $east {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts "partition_pins: [expr {[llength $ordered] + 1}] pins on the south edge, pitch [format %.3f $pitch] um"
