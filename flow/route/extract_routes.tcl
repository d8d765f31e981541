# EXTRACTION IN A CHILD RUN
# Extraction in the routing session drops the router's patches from the
# database, and a further detailed route of the whole top, about 30 minutes,
# had to write them back (r14, r18). A child OpenROAD run extracts a copy of the
# database instead, and this session reads its SPEF at every loaded corner.
proc extract_routes {spef} {
  set copy [file rootname $spef].odb
  write_db $copy
  set ::env(EXTRACT_ODB) $copy
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_ROOT)/flow/route/extract_child.tcl >@ stdout 2>@ stderr
  file delete $copy
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
