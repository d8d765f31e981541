# ROUTED TIMING
# One corner a session (CORNERS), with parasitics extracted from the routed
# database and the functional SDC read as signoff reads it: test pins held and
# the tree's clocks propagated. The SPEF is read again after the SDC, since a
# port load set after the parasitics is timed wrongly until then.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FINAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/final_$::env(FINAL_CORNER).spef
write_spef $spef

unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
read_spef $spef

set ::corner_report $::env(REPORTS_DIR)/6_timing_$::env(FINAL_CORNER).txt
source $::env(CORNER_REPORT_TCL)
