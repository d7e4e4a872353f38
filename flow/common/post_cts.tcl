# CLOCK NETS
# Every clock net is routed at twice the width and spacing, against crosstalk on the trunk and
# the long branches.
create_ndr -name CLOCK_2W2S -width *2 -spacing *2
assign_ndr -ndr CLOCK_2W2S -all_clocks

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which the SDC takes from the
# tree once it exists.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_BUILD)/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
set_dont_use $::env(DONT_USE_CELLS)
if { [info exists ::env(LANE_WINDOW_TCL)] } {
  source $::env(LANE_WINDOW_TCL)
  lane_window_widen
}
repair_timing_helper -setup
repair_timing_helper -hold
source $::env(PROJECT_ROOT)/flow/common/slvt_cap.tcl
if { [info exists ::env(LANE_WINDOW_TCL)] } {
  lane_window_restore 1
}
detailed_placement
check_placement -verbose

# REPORTS
set report $::env(LEVEL_BUILD)/timing_cts.txt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
