# CLOCK WIRES
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# BANK CLOCKS
# The tree builder would give the banks a macro tree of their own, clocked apart
# from the registers. Their clock pins leave the clock net here and join the
# register tree once it is built.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::bank_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "before_tree: [llength $::bank_clock_pins] bank clock pins taken off the clock net"
