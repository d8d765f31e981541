# LIBRARIES
# Liberty warns of timing groups on the kit's output pins.
suppress_msg 1212
foreach lib $::flat::libs {
  read_liberty $lib
}

# NETLISTS
foreach netlist $::flat::netlists {
  read_verilog $netlist
}
link_design $::flat::top

# LINKED INSTANCES
# Taps, fill and decap have no Liberty and are no fault. Any other cell or
# module that no file defines is left as a black box, and so is a partition
# whose netlist is missing.
set unlinked {}
set physical 0
set leaves 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  incr leaves
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set cell [get_name [$inst cell]]
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $cell]} {
    incr physical
    continue
  }
  lappend unlinked "[get_full_name $inst] ($cell)"
}
$iterator finish
foreach instance $::flat::instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    lappend unlinked "$instance (not in the top's netlist)"
  } elseif {![get_property $cell is_hierarchical]} {
    lappend unlinked "$instance ([get_property $cell ref_name] has no netlist)"
  }
}
puts "LOAD cells $leaves physical $physical unlinked [llength $unlinked]"
foreach entry [lrange $unlinked 0 9] {
  puts "LOAD unlinked $entry"
}

# PARASITICS
# Each partition copy gets its level's parasitics under its instance path. The
# divider stays the netlist's, whatever the SPEF names, because the reader then
# escapes a slash inside a name as the Verilog reader does.
proc read_parasitics {spef path} {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

foreach entry $::flat::spefs {
  read_parasitics {*}$entry
}

# CLOCK SLEW LIMITS
# Each set_max_transition of the SDC that covers clock paths is recorded for
# the clock tree check, with the clocks it names or * for all of them.
set ::flat::clock_slew_limits {}
rename set_max_transition ::flat::set_max_transition
proc set_max_transition {args} {
  set words [lsearch -all -inline -not -regexp $args {^-}]
  if {"-data_path" ni $args && [llength $words] == 2} {
    lassign $words value objects
    foreach object $objects {
      if {[regexp {_p_Clock$} $object]} {
        lappend ::flat::clock_slew_limits [get_name $object] $value
      } elseif {[regexp {_p_(Cell|Instance)$} $object] || "-clock_path" in $args} {
        lappend ::flat::clock_slew_limits * $value
      }
    }
  }
  uplevel 1 [list ::flat::set_max_transition {*}$args]
}

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, so the tree is
# taken as built, and every register of every level counts in that mean.
set ::clock_tree_built 1
read_sdc $::flat::sdc
set_propagated_clock [all_clocks]

# The banks and staging buffers have a typical view alone. The partitions'
# constraints give them twice the derate, and the top's do not name them.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# The port loads of the SDC are timed wrongly until the parasitics are read
# again, and a second read replaces all that the first one read.
foreach entry $::flat::spefs {
  read_parasitics {*}$entry
}

# ANNOTATION
# A driver without a load (an unread port bit, a dummy clock load) has no
# parasitics and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set found 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+)} $line -> count]} {
    incr found
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated "$name (not found)"
    continue
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      $edges next
      incr loads
    }
    $edges finish
  }
  if {$loads} {
    lappend unannotated $name
  }
}
if {$found != 2} {
  error "report_parasitic_annotation gave no counts"
}
puts "LOAD unannotated [llength $unannotated]"
foreach name [lrange $unannotated 0 9] {
  puts "LOAD unannotated_net $name"
}
