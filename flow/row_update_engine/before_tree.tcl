# CLOCK WIRES
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# PARTITION CLOCK PINS
# The tree builder would put the partitions on a macro tree of their own and
# clock them with the top's registers. Their clock pins leave the clock net
# here and are driven by the spine once the top's tree is built.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::partition_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "before_tree: [llength $::partition_clock_pins] partition clock pins taken off the clock net"
