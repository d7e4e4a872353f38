# The top's registers and SRAMs are balanced to the partitions before timing is repaired on the
# final tree.
source $::env(PROJECT_ROOT)/flow/txcal/clock_balance.tcl
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
