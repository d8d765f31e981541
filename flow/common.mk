# PLATFORM
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYPICAL_LIBS)
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export GDS_ALLOW_EMPTY = fake.*

# CONSTRAINTS
# The flow reads the functional SDC with scan_en and test_mode left free.
export FLOW_TEST_PINS_FREE = 1
# A partition's timing views are written at this input edge (ps), and carry
# it as their inputs' max_transition, which the top must then hold.
export PARTITION_INPUT_SLEW = 150

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = $(FLOW_ROOT)/constraints/$(DESIGN_NAME)/func.sdc

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/floorplan/tapcell.tcl
export MIN_ROUTING_LAYER = M2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/place/after_global_place.tcl
export SCAN_STITCH_TCL = $(FLOW_ROOT)/flow/place/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
