# SCAN OUTPUT HOLD IN THE FLOW
# Appended to the flow's copy of the SDC only. The flow sees the partitions as views, so the hold of
# the core-clock scan outputs counts from the top registers' mean clock arrival. Flat timing counts
# from the mean of every register, the partitions' included, which at FF left these ports 23.5 and
# 40.5 ps less hold slack on two layouts. A minimum output delay of -45 ps, against 0 ps in the
# sign-off SDC, leaves the flow's hold repair 45 ps less slack at these ports.
set_output_delay {*}$core -min -45 [get_ports $core_scan_out]

# SAMPLE INPUT HOLD IN THE FLOW
# The sample input registers are clocked up to 50 ps after the mean arrival that the input delay
# counts from, so their hold is met by buffers on short wires from the south pins. Detailed routing
# took 8 to 10 ps of the margin that the repair at global routing had left, and sign-off read
# -1.1 ps at FF on smp0_data[10]. The flow asks for 10 ps more.
set_input_delay {*}$core -min -10 $samples
