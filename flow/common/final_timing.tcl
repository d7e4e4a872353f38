# EXTRACTED TIMING AT BOTH CORNERS
# The stock report reads the parasitics once for all corners, which leaves the fast corner's hold
# a few ps off; each corner gets its own here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(LEVEL_BUILD)/timing_final.txt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_design_area >> $report

# LANE WINDOW APART
source $::env(PROJECT_ROOT)/flow/common/lane_slack.tcl
lane_slack $report {max min}
