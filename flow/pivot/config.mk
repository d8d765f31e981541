include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = pivot
export DESIGN_NICKNAME = pivot
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_TYPICAL_LIBS = $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is sized for 52% utilization at the start of placement. With the
# RTL of 12,164 cells (1,766 um2 after synthesis), scan flops, taps and ties
# bring the cells to 1,976 um2; with the two staging buffers (562 um2) that
# needs a core of 4,880 um2, 38.2 um wide at the partition height of 130 um
# (rows over 127.7 um). The first synthesis had 10,791 cells (1,538 um2).
export DIE_AREA = 0 0 40 130
export CORE_AREA = 1.08 1.08 38.92 128.92
export PIN_GROUPS = fill_ sb_ rst_n scan_ test_mode pivot_
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/floorplan/partition_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/floorplan/pivot_macros.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/floorplan/partition_pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export SCAN_CHAINS = 0:clk 1:clk
export PLACE_DENSITY = 0.62
