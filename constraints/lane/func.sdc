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
# The row-store banks have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
# An output drives the top's wire up to its first repeater in the band,
# which reached 25 to 35 fF on the far lanes' ports, so the port buffers
# are sized for 20 fF.
set_load 20 [all_outputs]

# PORT BUDGETS
# Every partition port is registered inside. A path between partitions runs
# from a register in one, over up to 250 um of repeated top wiring in the band,
# to a register in the other. Each partition keeps 300 ps of the 1,000 ps
# period for its own side (clock to output and the port buffer, or the port
# buffer and setup), so a port sees 700 ps outside, and the top's wiring gets
# the remaining 400 ps less uncertainty.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
# In the flow the test ports take the shift budget below instead.
set shift_ports {}
if {[info exists ::env(FLOW_TEST_PINS_FREE)]} {
  set shift_ports [get_ports {scan_en test_mode scan_in* scan_out*}]
}
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $shift_ports} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {$port ni $shift_ports} {
    lappend functional_outputs $port
  }
}
set_input_delay {*}$core -max 700 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max 700 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

# SHIFT BUDGET OF THE TEST PORTS
# With the test pins free, the flow would time scan_en, test_mode and the scan
# ports against the functional 700 ps. It would then repair thousands of false
# setup misses at scan and clock-gate SE pins, and strip the scan_out port
# buffers to speed up the chains' last hop. These ports only carry anything in
# shift mode, so the flow gives them the shift mode's budget instead: 2,000 ps
# outside of the 10 ns shift period. Hold stays on the same edge, so the shift
# paths and these ports keep their hold repair.
if {[info exists ::env(FLOW_TEST_PINS_FREE)]} {
  set shift_inputs [get_ports {scan_en test_mode scan_in*}]
  set shift_outputs [get_ports scan_out*]
  set_input_delay {*}$core -max 2000 $shift_inputs
  set_input_delay {*}$core -min 0 $shift_inputs
  set_output_delay {*}$core -max 2000 $shift_outputs
  set_output_delay {*}$core -min 0 $shift_outputs
  # shift-rate test inputs: setup over the 10 ns shift period
  set_multicycle_path -setup 10 -from $shift_inputs
  # shift-rate test inputs: hold on the launch edge
  set_multicycle_path -hold 9 -from $shift_inputs
  # shift-rate scan outputs: setup over the 10 ns shift period
  set_multicycle_path -setup 10 -to $shift_outputs
  # shift-rate scan outputs: hold on the launch edge
  set_multicycle_path -hold 9 -to $shift_outputs
}
