# ROUTE ECO
# Further repair rounds on the routed database, for a level whose route stage
# ended with violations left. The rounds are those of the route stage
# (after_detail_route.tcl) without its clock padding, which the route stage
# has already done on the extracted tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Repair needs the rows' free sites, so the filler cells go and come back after.
remove_fillers

# DETAILED ROUTE ARGUMENTS
# As the flow's detailed route step builds them.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log] $additional_args {-drc_report_iter_step 5}]

unset -nocomplain ::env(CLOCK_BALANCE_TCL)
source $::env(FLOW_ROOT)/flow/route/after_detail_route.tcl

filler_placement $::env(FILL_CELLS)
check_placement
if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco.odb
