# PLACED DESIGN FOR EARLY SIGN-OFF
write_def $::env(LEVEL_BUILD)/placed.def

# TIMING AT SS, IDEAL CLOCKS
# The forwarded clocks have no latency of their own before the clock tree, so the lane groups
# show each bit's clock-to-output as a miss here.
set report $::env(LEVEL_BUILD)/timing_placed.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_design_area >> $report

# WNS AND TNS OF EACH CLOCK'S GROUP AT SS
set summary [open $::env(LEVEL_BUILD)/timing_groups.txt w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  report_checks -path_delay max -scenes slow -path_group $name -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -format end -digits 1 > $::env(LEVEL_BUILD)/timing_$name.txt
  set worst 0.0
  set total 0.0
  set count 0
  set in [open $::env(LEVEL_BUILD)/timing_$name.txt]
  foreach line [split [read $in] \n] {
    if { [regexp {\s(-[0-9.]+) \(VIOLATED\)} $line -> slack] } {
      set worst [expr { min($worst, $slack) }]
      set total [expr { $total + $slack }]
      incr count
    }
  }
  close $in
  file delete $::env(LEVEL_BUILD)/timing_$name.txt
  puts $summary [format "%-10s WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" $name $worst $total $count]
}
close $summary

# LANE WINDOW APART
source $::env(PROJECT_ROOT)/flow/common/lane_slack.tcl
lane_slack $report max
