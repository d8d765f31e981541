# PARTITION VIEWS
# One corner a session (CORNERS), because with several the fast view would get
# the slow corner's clock-to-output. Parasitics are extracted from the routed
# database and the tree's clock is propagated. The abstract LEF is written with
# the slow view.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FINAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/view_$::env(FINAL_CORNER).spef
write_spef $spef

# The views are timed without the input drivers, because write_timing_model
# would count the clock port's driver into every arc. The flow's multicycle
# paths on the free test pins are left out too, so that their arcs keep the
# functional edge. The top holds both pins by case analysis in its sign-off modes.
set sdc [open $::env(BACKEND_SDC)]
set constraints [read $sdc]
close $sdc
regsub -all -line {^\s*set_driving_cell .*$} $constraints "" constraints
regsub -all -line {^\s*set_multicycle_path .*$} $constraints "" constraints
set view_sdc $::env(OBJECTS_DIR)/final_view_$::env(FINAL_CORNER).sdc
set sdc [open $view_sdc w]
puts $sdc $constraints
close $sdc
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $spef

# INPUT EDGES
# Each view is written twice, at an ideal input edge and at the edge that the
# top guarantees (PARTITION_INPUT_SLEW), and every setup and hold arc takes the
# larger value. The merged view carries that edge as the inputs'
# max_transition, which the top's repair and sign-off then hold.
set input_slew $::env(PARTITION_INPUT_SLEW)
set name $::env(DESIGN_NAME)
set library ${name}_$::env(FINAL_CORNER)
set_input_transition 0 [all_inputs -no_clocks]
write_timing_model -library_name $library -cell_name $name $::env(OBJECTS_DIR)/${library}_edge.lib
set_input_transition $input_slew [all_inputs -no_clocks]
write_timing_model -library_name $library -cell_name $name $::env(OBJECTS_DIR)/${library}_slew.lib
puts [exec python3 $::env(FLOW_ROOT)/flow/views/bound_views.py --slew $input_slew \
  $::env(OBJECTS_DIR)/${library}_edge.lib $::env(OBJECTS_DIR)/${library}_slew.lib $::env(VIEW_DIR)/${library}.lib]
if {$::env(FINAL_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
