# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
# axi_clk is clk divided by two outside the block with rising edges aligned,
# so paths between the two clocks are timed as synchronous.
create_generated_clock -name axi_clk -divide_by 2 -source [get_ports clk] [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# TEST PINS
# The flow leaves scan_en and test_mode free, so that the shift paths are timed
# at the functional period and get hold repair. Functional timing holds both low.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  # functional mode: no scan shift
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
} else {
  # In the flow the free test pins are timed at the shift period, because they
  # change only while the chains shift at 100 MHz. At the functional period
  # the SE and clock-gate test pins gave thousands of false setup misses that
  # took repair's time. Hold stays at the launch edge.
  set test_pins [get_ports {scan_en test_mode}]
  set_multicycle_path -setup -end 10 -from $test_pins -to [get_clocks clk]
  set_multicycle_path -hold -end 9 -from $test_pins -to [get_clocks clk]
  set_multicycle_path -setup -end 5 -from $test_pins -to [get_clocks axi_clk]
  set_multicycle_path -hold -end 4 -from $test_pins -to [get_clocks axi_clk]
  # The partitions' scan ports pass AND gates with scan_en, so they carry data
  # only while the chains shift, and functional timing sees them as constants.
  # The flow times them at the shift period as well, since at the functional
  # period the far lanes' scan paths took repair's effort (-161.9 ps at scan_in[7]
  # after the tree, r12).
  set partition_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
  set partition_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
  set_multicycle_path -setup -end 10 -from $partition_scan_inputs
  set_multicycle_path -hold -end 9 -from $partition_scan_inputs
  set_multicycle_path -setup -end 10 -to $partition_scan_outputs
  set_multicycle_path -hold -end 9 -to $partition_scan_outputs
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# RESETS
# rst_n and axi_rst_n are asynchronous at their ports and feed only the first
# stage of their two-flop synchronizers. The bound keeps each wire from the
# southwest corner short.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Hold has no meaning on an asynchronous input; the synchronizer takes its place.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# memory streams
set_input_delay {*}$core -max 350 [get_ports -filter "direction == input" row_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" row_*]
set_output_delay {*}$core -max 350 [get_ports -filter "direction == output" row_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" row_*]

# descriptors
set_input_delay {*}$core -max 450 [get_ports -filter "direction == input" desc_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" desc_*]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" desc_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" desc_*]

# trace
set_input_delay {*}$core -max 550 [get_ports -filter "direction == input" trace_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" trace_*]
set_output_delay {*}$core -max 550 [get_ports -filter "direction == output" trace_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" trace_*]

# control registers
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# test: chain 12 holds the axi_clk flops
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max 500 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 500 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$axi -max 500 [get_ports {scan_in[12]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$axi -max 500 [get_ports {scan_out[12]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[12]}]
