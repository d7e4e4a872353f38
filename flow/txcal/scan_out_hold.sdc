
# SCAN OUTPUT HOLD IN THE FLOW
# Appended to the flow's copy of the SDC only. The flow sees the partitions as views, so the hold of
# the core-clock scan outputs counts from the top registers' mean clock arrival. Flat timing counts
# from the mean of every register, the partitions' included, which at FF left these ports 23.5 and
# 40.5 ps less hold slack on two layouts. The flow asks for 45 ps more.
set_output_delay {*}$core -min 45 [get_ports $core_scan_out]
