include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = row_update_engine
export DESIGN_NICKNAME = row_update_engine
# The top's units meet in combinational paths (dispatch through intake), which
# ABC maps as one only in a flat netlist.
export SYNTH_HIERARCHICAL = 0
export SYNTH_BLACKBOXES = lane pivot
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/synth/partition_boxes.tcl
export ADDITIONAL_LEFS = $(FLOW_ROOT)/build/lane/views/lane.lef $(FLOW_ROOT)/build/pivot/views/pivot.lef
export ADDITIONAL_LIBS = $(FLOW_ROOT)/build/lane/views/lane_slow.lib $(FLOW_ROOT)/build/pivot/views/pivot_slow.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(FLOW_ROOT)/build/lane/views/lane_fast.lib $(FLOW_ROOT)/build/pivot/views/pivot_fast.lib
export ADDITIONAL_TYPICAL_LIBS = $(FLOW_ROOT)/build/lane/views/lane_typical.lib $(FLOW_ROOT)/build/pivot/views/pivot_typical.lib

# FLOORPLAN
# One row of partitions over a band of 42 um that holds the top's logic, its
# row-stream pins and all inter-partition wiring. With lanes of 105 um and the
# pivot partition of 40 um, four 8 um channels and 8 um at the west edge, the
# row ends at 500 um. The die is 530 um wide, so that the east 4% (21.2 um),
# which the neighbour takes later, starts 8.8 um east of the last lane. The
# band's height is set by its east-west wires on M6 and M4: at 28 um global
# routing overflowed on M6 by 13,442 tracks.
export DIE_AREA = 0 0 530 176
export CORE_AREA = 1.08 1.08 528.92 174.92
export BAND_HEIGHT = 42
export PARTITION_CHANNEL = 8
export CEDED_FRACTION = 0.04
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/floorplan/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/floorplan/top_partitions.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/flow/floorplan/top_blockages.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/floorplan/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/floorplan/top_bridges.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export SCAN_CHAINS = 10:clk 11:clk 12:axi_clk
export SCAN_ASYNC_PORTS = rst_n axi_rst_n
export PLACE_DENSITY = 0.55
# Global placement takes steps of at most 1.03 times the last (the flow's
# default is 1.05).
export MAX_PLACE_STEP_COEF = 1.03
