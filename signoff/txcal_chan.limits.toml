# Channel partition of the transmit delay and phase calibration block (ASAP7).
# Targets from the block's specification. Port budgets stand in the partition's own configuration.
kind = "block"
kit = "asap7"
cells = 124000                       # ceiling: twice the partition's own estimate of 62,000

[limits]
ir_drop_pct = 0.8                    # partition's share of the 2% per rail; the top holds 1.2

[routing]
top_layer = "M6"

# CLOCKS, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678                    # 1474.56 MHz core clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["tx*_clk"]
modes = ["func"]
period_ns = 1.356                    # 737.28 MHz forwarded lane clocks, core clock divided by two
uncertainty_ns = [0.008, 0.020]

# CLOCKS, scan shift mode
[[timing.clock]]
name = ["tx*_clk"]
modes = ["shift"]
period_ns = 20.0                     # a forwarded clock, if defined in shift, is the 100 MHz shift clock divided by two
uncertainty_ns = [0.008, 0.020]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                     # 100 MHz scan shift
uncertainty_ns = [0.008, 0.020]

# OUTLINE, fixed at RTL freeze at 68% starting utilization
[[goal]]
figure = "die_area_um2"
max = 17749                          # 94.176 x 188.460 um
