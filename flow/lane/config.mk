include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_TYPICAL_LIBS = $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is sized for 53% utilization at the start of placement. The first
# synthesis gave 29,520 cells (3,802 um2), and scan flops, taps and ties bring
# that to 4,153 um2; with the four banks (2,809 um2) that is 6,962 um2, which
# needs a core of 13,136 um2. At the top's partition height of 130 um (rows
# over 127.7 um) the core is 102.9 um wide, so the outline is 105 x 130 um.
export DIE_AREA = 0 0 105 130
export CORE_AREA = 1.08 1.08 103.92 128.92
export PIN_GROUPS = load_ cmd_ rst_n scan_ test_mode out_ pivot_
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/floorplan/partition_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/floorplan/lane_macros.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/floorplan/partition_pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export SCAN_CHAINS = 0:clk 1:clk
export PLACE_DENSITY = 0.62
