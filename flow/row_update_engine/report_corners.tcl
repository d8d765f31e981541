source $::env(FLOW_ROOT)/flow/cts/report_corners.tcl

# FLAT CLOCKS
source /opt/signoff/sdc.tcl
source $::env(CLOCK_BALANCE_TCL)
report_flat_clocks $::corner_report
