# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's
# supply pins, which the top's M7 straps land on. Over a partition they are the
# only east-west path of the top's grid, so they take the kit's widest M6
# (0.544 um) at half the M5 pitch, 40% of M6, which the partitions' own routing
# hardly uses (r19).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars, reached by vias from the M5 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

# NARROW MACROS
# A macro narrower than two pitches of the core grid has as little as one M5
# strap pair over it, and the east staging buffer (8.36 um) then dropped 1.03%
# of VDD and 1.08% of VSS against the partition's 1.0%. Such a macro gets a
# grid of its own with M5 straps at half the pitch, tied to its M4 rails and
# to the M6 straps above.
set strap_pitch 5.4
set narrow {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [ord::dbu_to_microns [$master getWidth]] < 2 * $strap_pitch
      && [$master getName] ni $narrow} {
    lappend narrow [$master getName]
  }
}
if {[llength $narrow] > 0} {
  define_pdn_grid -name narrow_macros -voltage_domains CORE -macro -cells $narrow -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid narrow_macros -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 1.0
  add_pdn_connect -grid narrow_macros -layers {M4 M5}
  add_pdn_connect -grid narrow_macros -layers {M5 M6}
}
