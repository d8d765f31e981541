include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# REPORTS
# test_mode gates the clock ahead of the port budgets' reference pins, where
# the stock metrics' report_checks -from can run without end.
export SKIP_REPORT_METRICS = 1

# CONSTRAINTS
# The flow unsets SDC_FILE after placement, and the tree needs the SDC again.
export BACKEND_SDC = $(FLOW_ROOT)/constraints/$(DESIGN_NAME)/func.sdc
export CORNER_REPORT_TCL = $(FLOW_ROOT)/flow/row_update_engine/report_corners.tcl
export CLOCK_BALANCE_TCL = $(FLOW_ROOT)/flow/row_update_engine/clock_balance.tcl

# PLACEMENT REPAIR
# Chains of placement buffers that stray far from the straight line between
# the pins that they join are set back on it ahead of the repair after
# placement (before_resize.tcl).
export PRE_RESIZE_TCL = $(FLOW_ROOT)/flow/row_update_engine/before_resize.tcl
export STRAY_BUFFER_DETOUR = 50

# CLOCK TREE
# The tree builder clocks the top's own registers. The partitions' clock pins
# leave the clock net before it runs and get a spine of their own after it,
# from the southwest corner east along the band, with the top's roots and the
# spine's taps padded to one insertion target (after_tree.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CLOCK_WIRE_LAYER = M5
export CLOCK_SPINE_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_SPINE_SEGMENT = 100
export CLOCK_SPINE_Y = 39.9
export CLOCK_PAD_BUFFER = BUFx4f_ASAP7_75t_SL
# Leaves whose slowest register clock pin is over CLOCK_SLEW_TARGET (ps, at
# SS on the placement estimate, under the sign-off's 60 ps at TT for the
# routes' extra load) are cut into groups of at most CLOCK_SPLIT_SINKS
# registers within CLOCK_SPLIT_DIAMETER (um, width plus height), each behind
# a CLOCK_SPLIT_BUFFER (after_tree.tcl).
export CLOCK_SLEW_TARGET = 45
export CLOCK_SPLIT_DIAMETER = 40
export CLOCK_SPLIT_SINKS = 24
export CLOCK_SPLIT_BUFFER = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/row_update_engine/before_tree.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/row_update_engine/after_tree.tcl
# The database before after_tree.tcl is kept, so that the spine can be rebuilt
# on it alone.
export CTS_SNAPSHOTS = 1
# Every scan hop is a short path that needs hold repair. With the partitions'
# margin of 15 ps the 11,000 hops of the top took more buffers than repair may
# add (RSZ-0060), so the top repairs to 4 ps here and to the ECO margin after
# detailed routing.
export HOLD_SLACK_MARGIN = 4
# Slew repair at global route aims 10% under the 320 ps limit
# (before_global_route.tcl), where the estimate follows the global routes: in
# r09 the extracted routes of the band's long placement buffers read up to 15%
# over the estimate and left 37 pins over the limit. The ECO round's
# repair_design sees no wire load there (EST-0027), so the round upsizes those
# drivers itself (after_detail_route.tcl).
export GRT_SLEW_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/row_update_engine/before_global_route.tcl
# A global route that still overflows after ten iterations goes on to detailed
# routing, whose violations then show where the band is short.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route/after_global_route.tcl
# Repair at global route took SS setup from -74.1 to -27.7 ps on the 42 um band
# (r07), with its incremental routes done in under a minute.
export SKIP_INCREMENTAL_REPAIR = 0
# Extracted setup after detailed routing read 48 ps worse than the global
# route's estimate (r07), so the repairs after the tree and at global route aim
# 50 ps above zero.
export SETUP_SLACK_MARGIN = 50
# The technology LEF has no antenna rules, so antenna repair at global route
# finds nothing, and on the congested band its call left no global routes for
# the parasitics estimate that follows (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
# Slew, setup and hold repair on the detailed routes with extracted parasitics
# (after_detail_route.tcl), ECO_ROUNDS rounds of it, each with its own detailed
# route. The margins cover the difference between the flow's timing and
# sign-off's.
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/route/after_detail_route.tcl
# In r13 the second round's repairs were routed but not timed again, and left
# -15.9 ps of setup at SS and -6.5 ps of hold at FF. Every round now runs
# after an extraction, and a last extraction times what the last one routed.
# Routing a round's repairs moved setup by up to 29 ps and hold by about 12 ps
# (r13), hence the margins. With the lane outputs registered, the first
# extraction read +7.1 ps of setup and -6.2 ps of hold (r18, against -38.0 and
# -18.5 ps in r14), so two rounds are allowed.
export ECO_ROUNDS ?= 2
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = 10
# The buffer that takes the farther half of a wire-limited net's loads.
export ECO_SPLIT_BUFFER = BUFx6f
# The SDC's 8 ps, and 6 ps more at the partitions' clock pins, since hold
# inside a block read 4 to 6 ps worse in flat timing than alone.
export PARTITION_HOLD_UNCERTAINTY = 14
# At most this many pads for one sink group in the balance on the extracted
# routes, about 56 ps.
export CLOCK_ECO_PADS = 4

# FINAL
# The partitions' routed layouts are merged into the top's GDS.
export ADDITIONAL_GDS = $(FLOW_ROOT)/build/lane/final.gds $(FLOW_ROOT)/build/pivot/final.gds
