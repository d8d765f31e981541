# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BAND GRID
# Rails on M1 and M2 and straps on M5 and M6 in the band, as in the partitions,
# and M7 straps over the whole die, which are the top's supply pins. The M6
# straps stand four times as far apart as the partitions' to leave M6 to the
# band's east-west wires.
# The M7 straps stand 4.32 um apart and take 25% of M7. Only the straps under a
# bump's pad are fed, and over a partition its own M6 pins are the only path
# across, so the fed straps must be many. At 10.8 um a lane had 3 per rail.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITION GRID
# Each partition's supply pins are its M6 straps, reached from the M7 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lane pivot} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
