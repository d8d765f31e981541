# REPORT
set ::corner_report $::env(REPORTS_DIR)/5_1_grt_corners.txt
source $::env(CORNER_REPORT_TCL)
