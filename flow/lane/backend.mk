include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CONSTRAINTS
# The flow unsets SDC_FILE after placement, and the tree needs the SDC again.
export BACKEND_SDC = $(FLOW_ROOT)/constraints/$(DESIGN_NAME)/func.sdc
export CORNER_REPORT_TCL = $(FLOW_ROOT)/flow/cts/report_corners.tcl

# CLOCK TREE
# A BUFx12 tree with its wires estimated on M5, where the platform's default
# estimate is 51 ohm/um and M5 has 19. The buffers are SLVT, as in the top,
# since the partition's insertion adds to the top's spine in the all-level
# insertion limit. The macros' clock pins join the register tree after it
# is built (PRE_CTS_TCL, POST_CTS_TCL).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Leaves of up to 30 sinks within 60 um. The automatic choice of 10 sinks gave
# the register tree a level more, and delay buffers in front of it to match
# the gated branches: 222.4 ps mean insertion at SS (r12) against the
# partition's budget of 200 ps.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts/before_tree.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts/after_tree.tcl

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route/after_global_route.tcl
# ECO rounds on the extracted detailed routes, as at the top. The routed
# lane left one hold miss at FF (-1.1 ps into a row-store bank's write data,
# behind its 50 ps hold) and 12 pins 1.7 ps over the slew limit at FF.
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/route/after_detail_route.tcl
# The flow's extraction read setup 4 ps better than sign-off's on the lane
# (r21: +1.5 against -2.5 ps, pivot_valid into the pivot beat clock gate's
# enable). Routing a round's repairs took 2.1 ps of setup (r25: repaired to
# the 10 ps margin, 7.9 ps after the round's routes, +8.5 ps at sign-off),
# so the rounds repair setup to 16 ps and hold to 11 ps, for at least the
# +10.5 ps and +8.6 ps of release 1.0.2. A second round runs where the first
# round's routes leave a violation.
export ECO_ROUNDS = 2
export ECO_SETUP_MARGIN = 16
export ECO_HOLD_MARGIN = 11
export ECO_SPLIT_BUFFER = BUFx6f
