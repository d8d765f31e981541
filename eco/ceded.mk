# CEDED OUTLINE
# The neighbour takes x = 508.8 um and east, where the base kept no row. The
# core keeps the base's inset of 1.08 um, so the rows lose 1.08 um at their
# east end and every track, strap and row keeps its base position.
export DIE_AREA = 0 0 508.8 176
export CORE_AREA = 1.08 1.08 507.72 174.92
export CEDED_FRACTION = 0

# BASE DATABASES
export ECO_BASE_ODB = $(FLOW_ROOT)/build/row_update_engine/floorplan.odb
export ECO_BASE_SDC = $(FLOW_ROOT)/build/row_update_engine/results/asap7/row_update_engine/base/2_floorplan.sdc
export ECO_FROZEN_ODB = $(FLOW_ROOT)/build/row_update_engine/final.odb

