# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# The flow leaves scan_en and test_mode free, so that the shift paths are timed
# at the functional period and get hold repair. Functional timing holds both low.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # functional mode: no scan shift
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging buffers have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every partition port is registered inside. A path between partitions runs
# from a register in one, over up to 250 um of repeated top wiring in the band,
# to a register in the other. Each partition keeps 300 ps of the 1,000 ps
# period for its own side (clock to output and the port buffer, or the port
# buffer and setup), so a port sees 700 ps outside, and the top's wiring gets
# the remaining 400 ps less uncertainty.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 700 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 700 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
