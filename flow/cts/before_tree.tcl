# CLOCK WIRES
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# MACRO CLOCKS
# The tree builder would give the macros a tree of their own, clocked apart
# from the registers. Their clock pins (clock pins in Liberty) leave the clock
# net here and join the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set lib_pin [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if {$lib_pin eq "" || ![get_property [lindex $lib_pin 0] is_clock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "before_tree: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
