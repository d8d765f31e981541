# MODE CONSTRAINTS
# The mode's SDC is read as sign-off reads it, with the test pins held by case
# analysis and the tree's clocks propagated, and written back by the tool. The
# written file then names each port budget's reference register and needs
# neither the flow's environment nor the procedures that the SDC sources.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# The routed parasitics go in before the SDC, because the reference registers
# are chosen by their clock arrival on the extracted tree.
read_spef $::env(HANDOFF_SPEF)

unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
